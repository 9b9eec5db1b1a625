# ============================================================================
# netlist.tcl
# Core enable registers, probe masks and read path
# ============================================================================

# Sourced by patch.tcl. Every new cell gets the prefix eco_prefix except the
# new registers, which keep the patch netlist's names for the equivalence
# check, with their brackets escaped as the start registers' are. New cells
# are listed in new_cells with a role for placement.

set new_cells  [dict create]
set new_nets   {}

proc new_inst {master name role} {
  global db block new_cells
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  dict set new_cells $name $role
  return $inst
}

proc new_net {name} {
  global block new_nets
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  lappend new_nets $name
  odb::dbNet_create $block $name
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

proc flop_output {name} {
  set inst [register_inst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name drives no net"
  }
  return $net
}

# A gate that takes the place of a net's driver: the driver moves to a new
# net, which feeds the gate, and the gate drives the old net and its loads.
# No new net takes the name of a cell, which netlist readers reject.
proc insert_after_driver {net master name role raw_name} {
  set driver [output_iterm $net]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  set raw [new_net $raw_name]
  $driver disconnect
  $driver connect $raw
  set gate [new_inst $master $name $role]
  connect $gate Y $net
  list $gate $raw
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The logic reads a data input behind its port buffer and any hold cells;
# where the buffer fans out to several such nets the deepest is taken. A
# port that nothing read gets a buffer of its own beside the pin.
set port_buffer_master BUFx2_ASAP7_75t_R
set port_reads [dict create]

proc port_read_net {port} {
  global block port_buffer_master eco_prefix port_reads dbu
  if {[dict exists $port_reads $port]} {
    return [dict get $port_reads $port]
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $port]
    $bterm connect $net
  }
  set loads [input_iterms $net]
  if {![llength $loads]} {
    set name ${eco_prefix}input_[regsub -all {\W} $port _]
    set buffer [new_inst $port_buffer_master $name port_buffer]
    connect $buffer A $net
    set read [new_net ${name}_y]
    connect $buffer Y $read
    dict set port_reads $port $read
    return $read
  }
  if {[llength $loads] != 1 || ![string match BUF* [master_of [[lindex $loads 0] getInst]]]} {
    error "port $port has no lone input buffer"
  }

  set level [list [[[lindex $loads 0] getInst] findITerm Y]]
  set chosen ""
  while {[llength $level]} {
    set next {}
    foreach output $level {
      set out_net [$output getNet]
      set logic 0
      foreach iterm [input_iterms $out_net] {
        if {[regexp {^(BUF|HB)} [master_of [$iterm getInst]]]} {
          lappend next [[$iterm getInst] findITerm Y]
        } else {
          set logic 1
        }
      }
      if {$logic} {
        set chosen $out_net
      }
    }
    set level $next
  }
  if {$chosen eq ""} {
    error "no logic reads port $port"
  }
  dict set port_reads $port $chosen
  return $chosen
}

# ----------------------------------------------------------------------------
# New registers and their cones
# ----------------------------------------------------------------------------
set cone_file [open $::env(CONE)]
set flop_clocks [dict create]
set cone_gates  0
set reference_nets [dict create]

proc cone_net {kind target} {
  global block
  switch -- $kind {
    new {
      set net [$block findNet $target]
      if {$net eq "NULL"} {
        set net [new_net $target]
      } elseif {[lsearch -exact $::new_nets $target] < 0} {
        error "cone net $target would join the start net of that name"
      }
      return $net
    }
    register {
      return [flop_output $target]
    }
    port {
      return [port_read_net $target]
    }
    bypass {
      set inst [$block findInst $target]
      if {$inst eq "NULL" || ![string match AO21* [master_of $inst]]} {
        error "no bypass cell $target"
      }
      return [[$inst findITerm Y] getNet]
    }
  }
  error "unknown cone input kind $kind"
}

while {[gets $cone_file line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    flop {
      lassign $fields kind name master clock
      set name [string map {[ \\[ ] \\]} $name]
      new_inst $master $name flop
      dict set flop_clocks $name $clock
    }
    gate {
      lassign $fields kind name master
      new_inst $master $name gate
      incr cone_gates
    }
    pin {
      lassign $fields kind name pin net_kind target
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        error "no cell $name"
      }
      connect $inst $pin [cone_net $net_kind $target]
    }
    default {
      error "unreadable cone line: $line"
    }
  }
}
close $cone_file
puts "ECO: [dict size $flop_clocks] new registers, $cone_gates cone gates"

# ----------------------------------------------------------------------------
# Snapshot's reset levels
# ----------------------------------------------------------------------------
# core_reset_seen and the held counters' gate take the core reset and the
# register side's reset state from stages on the ungated clock instead of
# the levels, which fall asynchronously. The gate pins of their two cones
# that read a level, through buffers or an even number of inverters, move
# to the stage's output, which has the level's polarity.
proc level_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {$name in {u_core_reset.u_bypass u_counters.u_cfg_active.u_bypass}} {
      return [list $name $inversions]
    }
    if {![regexp {^(INV|BUF)} [master_of $inst]]} {
      return {}
    }
    if {[string match INV* [master_of $inst]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set level_stage [dict create \
  u_core_reset.u_bypass           [flop_output u_counters.rst_held] \
  u_counters.u_cfg_active.u_bypass [flop_output u_counters.cfg_rst_held]]
set level_ends [list \
  [[register_inst u_counters.core_reset_seen] findITerm D] \
  [[$block findInst u_counters.u_held_gate.u_icg] findITerm ENA]]

# Gates of the two cones, back to registers, ports and the bypass cells
set level_gates [dict create]
set pending [lmap iterm $level_ends {$iterm getNet}]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set driver [output_iterm $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $level_gates [$inst getName]] || [llength [level_source $net]]} continue
  if {[regexp {^(SDF|DFF|ICG)} [master_of $inst]] || [string match *u_bypass [$inst getName]]} continue
  dict set level_gates [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

set level_moves {}
dict for {name inst} $level_gates {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [level_source [$iterm getNet]]
    if {![llength $source]} continue
    lassign $source bypass inversions
    if {$inversions % 2} {
      error "$name/[[$iterm getMTerm] getName] reads $bypass inverted"
    }
    lappend level_moves [list $inst $iterm [dict get $level_stage $bypass]]
  }
}
if {![llength $level_moves]} {
  error "no gate of the snapshot's cones reads a reset level"
}

# A moved pin's gate, and every gate after it, feeds only these cones
set forward [lsort -unique [lmap move $level_moves {[lindex $move 0] getName}]]
set checked [dict create]
while {[llength $forward]} {
  set name [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  if {[dict exists $checked $name]} continue
  dict set checked $name 1
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [input_iterms [$iterm getNet]] {
      set load_name [[$load getInst] getName]
      if {[lsearch -exact $level_ends $load] >= 0} continue
      if {![dict exists $level_gates $load_name]} {
        error "gate $name of the snapshot's cones also feeds $load_name"
      }
      lappend forward $load_name
    }
  }
}

# The counters' stage drives their 8 gates and 256 clears, so the moved pins
# read it through one buffer beside it, and those paths see one more input
# and no new wire
set counters_stage [dict get $level_stage u_core_reset.u_bypass]
set stage_tap [new_inst BUFx2_ASAP7_75t_R ${eco_prefix}snapshot_reset tap]
connect $stage_tap A $counters_stage
set stage_tap_net [new_net ${eco_prefix}snapshot_reset_y]
connect $stage_tap Y $stage_tap_net

foreach move $level_moves {
  lassign $move inst iterm stage_net
  if {$stage_net eq $counters_stage} {
    set stage_net $stage_tap_net
  }
  puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] moves from [[$iterm getNet] getName] to [$stage_net getName]"
  $iterm disconnect
  $iterm connect $stage_net
}
puts "ECO: [llength $level_moves] pins of the snapshot's cones on the registered reset stages"

# ----------------------------------------------------------------------------
# Probe masks
# ----------------------------------------------------------------------------
# Each queue's push bit b (mask bit b - 12) reaches three entry D pins
# through inverters or buffers and the head register's D gate. One gate
# goes behind the push net's driver: OR2 with the mask flop's QN where the
# net carries the inverted bit, AND2 with the true mask where it does not.
set mask_true [dict create]
set probe_gates 0
set probe_report {}

for {set p 0} {$p < 4} {incr p} {
  for {set b 12} {$b < 28} {incr b} {
    set queue "g_rsp_queue\[$p\].u_rsp_queue"
    set push ""
    set chain_nets {}
    foreach k {0 1 2} {
      set entry [$block findInst "$queue.g_entry\[$k\].data_q\[$b\]\$_DFF_P_"]
      if {$entry eq "NULL"} {
        error "no entry register $queue.g_entry\[$k\].data_q\[$b\]"
      }
      set net [[$entry findITerm D] getNet]
      set inversions 0
      set driver [output_iterm $net]
      while {$driver ne "NULL" && [regexp {^(INV|BUF)} [master_of [$driver getInst]]]} {
        lappend chain_nets $net
        if {[string match INV* [master_of [$driver getInst]]]} {
          incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [output_iterm $net]
      }
      if {$driver eq "NULL"} {
        error "push net of $queue bit $b has no gate behind entry $k"
      }
      set inputs 0
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          incr inputs
        }
      }
      if {$inputs < 2} {
        error "push net of $queue bit $b ends at one-input [master_of [$driver getInst]]"
      }
      if {$push eq ""} {
        set push $net
        set push_inversions [expr {$inversions % 2}]
      } elseif {$net ne $push || $push_inversions != $inversions % 2} {
        error "entries of $queue bit $b do not share one push net"
      }
    }

    # The head register's D gate reads the push net or a net of the chain
    set head [$block findInst "$queue.rsp_data\[$b\]\$_DFF_P_"]
    if {$head eq "NULL"} {
      error "no head register $queue.rsp_data\[$b\]"
    }
    set head_gate [[output_iterm [[$head findITerm D] getNet]] getInst]
    set head_reads 0
    foreach iterm [$head_gate getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq $push || [lsearch -exact $chain_nets [$iterm getNet]] >= 0)} {
        incr head_reads
      }
    }
    if {$head_reads != 1} {
      error "head gate [$head_gate getName] of $queue bit $b reads the push net $head_reads times"
    }

    # The push net feeds only the chain and the head gate
    foreach iterm [input_iterms $push] {
      set inst [$iterm getInst]
      if {$inst eq $head_gate} continue
      if {![regexp {^(INV|BUF)} [master_of $inst]] || [lsearch -exact $chain_nets [[$inst findITerm Y] getNet]] < 0} {
        error "push net [$push getName] of $queue bit $b also feeds [$inst getName]"
      }
    }

    set c [expr {$b - 12}]
    set mask_name "u_enable_core.enable_mask\[$c\]\$_DFFE_PP_"
    set mask_qn [flop_output $mask_name]
    set vt [lindex [split [master_of [[output_iterm $push] getInst]] _] end]
    set name ${eco_prefix}probe_${p}_$b
    if {$push_inversions} {
      lassign [insert_after_driver $push OR2x2_ASAP7_75t_$vt $name probe ${name}_raw] gate raw
      connect $gate A $raw
      connect $gate B $mask_qn
      set kind OR2
    } else {
      if {![dict exists $mask_true $c]} {
        set inverter [new_inst INVx1_ASAP7_75t_R ${eco_prefix}mask_$c gate]
        connect $inverter A $mask_qn
        set true_net [new_net ${eco_prefix}mask_${c}_y]
        connect $inverter Y $true_net
        dict set mask_true $c $true_net
      }
      lassign [insert_after_driver $push AND2x2_ASAP7_75t_$vt $name probe ${name}_raw] gate raw
      connect $gate A $raw
      connect $gate B [dict get $mask_true $c]
      set kind AND2
    }
    incr probe_gates
    lappend probe_report [list $p $b [$push getName] $kind]
  }
}
set inverted [llength [lsearch -all -index 3 $probe_report OR2]]
puts "ECO: $probe_gates probe gates, $inverted on inverted push nets, [dict size $mask_true] mask inverters"
if {$probe_gates != 64} {
  error "found $probe_gates of 64 push nets"
}

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------
# rd = cfg_rst_n & psel & ~pready & ~pwrite, the read that loads prdata.
# The old next state of prdata and pslverr stays, and the new address 0x30,
# the busy bit of STATUS and the new ID version are added behind it.
proc read_gate {master name inputs} {
  global eco_prefix
  set gate [new_inst $master $eco_prefix$name read]
  foreach {pin net} $inputs {
    connect $gate $pin $net
  }
  set net [new_net $eco_prefix${name}_y]
  connect $gate Y $net
  return $net
}

set cfg_rst_n [cone_net bypass u_cfg_reset.u_bypass]
set psel      [port_read_net cfg_psel]
set pwrite    [port_read_net cfg_pwrite]
set pready_n  [flop_output {u_regs.pready$_SDFF_PP0_}]
for {set bit 0} {$bit < 8} {incr bit} {
  set paddr($bit) [port_read_net "cfg_paddr\[$bit\]"]
}

# Decode and read strobes
set pwrite_n     [read_gate INVx1_ASAP7_75t_R  read_pwrite_n  [list A $pwrite]]
set read         [read_gate AND4x1_ASAP7_75t_R read_strobe    [list A $cfg_rst_n B $psel C $pready_n D $pwrite_n]]
set low_zero     [read_gate NOR3x1_ASAP7_75t_R read_addr_low  [list A $paddr(0) B $paddr(1) C $paddr(2)]]
set high_zero    [read_gate NOR2x1_ASAP7_75t_R read_addr_high [list A $paddr(6) B $paddr(7)]]
set outer_zero   [read_gate AND2x2_ASAP7_75t_R read_addr_outer [list A $low_zero B $high_zero]]
set paddr3_n     [read_gate INVx1_ASAP7_75t_R  read_addr_3_n  [list A $paddr(3)]]
set enable_addr  [read_gate AND3x1_ASAP7_75t_R read_addr_enable [list A $paddr3_n B $paddr(4) C $paddr(5)]]
set is_enable_n  [read_gate NAND2x1_ASAP7_75t_R read_enable_n [list A $outer_zero B $enable_addr]]
set read_enable_n [read_gate NAND3x1_ASAP7_75t_R read_enable_strobe_n [list A $read B $outer_zero C $enable_addr]]
set read_outer   [read_gate AND2x2_ASAP7_75t_R read_outer     [list A $read B $outer_zero]]
set mid_zero     [read_gate NOR2x1_ASAP7_75t_R read_addr_mid  [list A $paddr(4) B $paddr(5)]]
set read_status  [read_gate AND3x1_ASAP7_75t_R read_status    [list A $read_outer B $paddr(3) C $mid_zero]]
set id_zero      [read_gate NOR3x1_ASAP7_75t_R read_addr_id   [list A $paddr(3) B $paddr(4) C $paddr(5)]]
set read_id      [read_gate AND2x2_ASAP7_75t_R read_id        [list A $read_outer B $id_zero]]
set read_id_n    [read_gate INVx1_ASAP7_75t_R  read_id_n      [list A $read_id]]

# enable_busy from the flops' QN: the XOR of two QN equals that of their Q,
# and the NAND of two QN is the OR of their Q
set request_n   [flop_output {u_regs.enable_req$_DFFE_PP_}]
set ack_sync_n  [flop_output {u_regs.u_enable_sync.stage_2[1]$_DFF_P_}]
set reset_sync_n [flop_output {u_regs.u_enable_sync.stage_2[0]$_DFF_P_}]
set reset_ack_n [flop_output {u_regs.enable_reset_ack$_DFF_P_}]
set toggled     [read_gate XOR2x2_ASAP7_75t_R  read_busy_toggle [list A $request_n B $ack_sync_n]]
set resetting   [read_gate NAND2x1_ASAP7_75t_R read_busy_reset  [list A $reset_sync_n B $reset_ack_n]]
set busy        [read_gate OR2x2_ASAP7_75t_R   read_busy        [list A $toggled B $resetting]]
set read_busy   [read_gate AND2x2_ASAP7_75t_R  read_status_busy [list A $read_status B $busy]]

# prdata bits
for {set bit 0} {$bit < 16} {incr bit} {
  set value_n [flop_output "u_regs.enable_value\[$bit\]\$_DFFE_PP_"]
  set term($bit) [read_gate NOR2x1_ASAP7_75t_R read_value_$bit [list A $read_enable_n B $value_n]]
}
set read_edits 0
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [$block findInst "u_regs.prdata\[$bit\]\$_SDFFE_PP0P_"]
  if {$flop eq "NULL"} {
    error "no register u_regs.prdata\[$bit\]"
  }
  set d_net [[$flop findITerm D] getNet]
  if {[llength [input_iterms $d_net]] != 1} {
    error "D net of prdata\[$bit\] has other loads"
  }
  set name ${eco_prefix}prdata_$bit
  switch -- $bit {
    5 {
      lassign [insert_after_driver $d_net OR3x1_ASAP7_75t_R $name read ${name}_old] gate old
      connect $gate A $old
      connect $gate B $term($bit)
      connect $gate C $read_busy
    }
    8 {
      lassign [insert_after_driver $d_net AO21x1_ASAP7_75t_R $name read ${name}_old] gate old
      connect $gate A1 $old
      connect $gate A2 $read_id_n
      connect $gate B  $term($bit)
    }
    9 {
      lassign [insert_after_driver $d_net OR3x1_ASAP7_75t_R $name read ${name}_old] gate old
      connect $gate A $old
      connect $gate B $term($bit)
      connect $gate C $read_id
    }
    default {
      lassign [insert_after_driver $d_net OR2x2_ASAP7_75t_R $name read ${name}_old] gate old
      connect $gate A $old
      connect $gate B $term($bit)
    }
  }
  incr read_edits
}

# pslverr: address 0x30 is mapped
set flop [$block findInst {u_regs.pslverr$_SDFF_PP0_}]
if {$flop eq "NULL"} {
  error "no register u_regs.pslverr"
}
set d_net [[$flop findITerm D] getNet]
if {[llength [input_iterms $d_net]] != 1} {
  error "D net of pslverr has other loads"
}
lassign [insert_after_driver $d_net AND2x2_ASAP7_75t_R ${eco_prefix}pslverr read ${eco_prefix}pslverr_old] gate old
connect $gate A $old
connect $gate B $is_enable_n
incr read_edits
puts "ECO: $read_edits read registers take new terms"

# ----------------------------------------------------------------------------
# Taps on start nets
# ----------------------------------------------------------------------------
# The new logic reads the synchronised resets far from their sources. A
# start net that fans out widely or into a buffer tree gives its new loads
# one buffer beside its driver, so that the release's reset paths into the
# slices see one more input and no new wire.
set tap_master BUFx6f_ASAP7_75t_L
set taps 0
set tapped [dict create]
dict for {name role} $new_cells {
  if {$role in {port_buffer tap}} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $new_nets [$net getName]] >= 0} continue
    if {[lsearch -exact [dict values $port_reads] $net] >= 0} continue
    set driver [output_iterm $net]
    if {$driver eq "NULL" || [dict exists $new_cells [[$driver getInst] getName]]} continue
    set tree 0
    foreach load [input_iterms $net] {
      if {[string match BUF* [master_of [$load getInst]]]} {
        set tree 1
      }
    }
    if {!$tree && [llength [input_iterms $net]] <= 8} continue
    dict lappend tapped [$net getName] $iterm
  }
}
dict for {net_name iterms} $tapped {
  set name ${eco_prefix}tap_$taps
  set buffer [new_inst $tap_master $name tap]
  connect $buffer A [$block findNet $net_name]
  set tap_net [new_net ${name}_y]
  connect $buffer Y $tap_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  puts "ECO: $name takes [llength $iterms] new loads off $net_name"
  incr taps
}
