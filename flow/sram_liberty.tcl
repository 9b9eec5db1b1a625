# ============================================================================
# sram_liberty.tcl
# SRAM Liberty copy with the specified power figures
# ============================================================================

# tclsh flow/sram_liberty.tcl KIT_LIB OUT_LIB
lassign $argv kit_lib out_lib

set file [open $kit_lib]
set text [read $file]
close $file

# ----------------------------------------------------------------------------
# Power figures
# ----------------------------------------------------------------------------
# The SRAM clock runs only on access cycles, so the access energy sits on the
# clock pin: (2.0 mW - 0.05 mW) / 1.4 GHz = 1.393 pJ, half on each edge.
# The data pins carry none, and leakage is the deselected 0.05 mW.
set clock_edge_pj  0.6964
set leakage_uw     50.0

proc replace_all {pattern replacement} {
  upvar text text
  if {[regsub -all $pattern $text $replacement text] == 0} {
    error "sram_liberty: no match for $pattern"
  }
}

replace_all {values \("1\.345, 1\.345"\)} "values (\"$clock_edge_pj, $clock_edge_pj\")"
replace_all {values \("0\.013, 0\.013"\)} {values ("0.0, 0.0")}
replace_all {(\n\s*)cell_leakage_power : [0-9.]+;} "\\1cell_leakage_power : $leakage_uw;"

file mkdir [file dirname $out_lib]
set file [open $out_lib w]
puts -nonewline $file $text
close $file
