===========================
Delay cells for hold repair
===========================

1 Run
=====

The routed top of release 1.0.1 carries 5,223 hold buffers, almost all
BUFx2 and BUFx4 in RVT, which add 12.5 to 60 ps each at FF. The kit's delay
cells HB1xp67 to HB4xp67 are barred by the flow's dont-use pattern
``*xp*_ASAP7*``. Run ``delay_cells_1`` compared them with BUFx2, BUFx3 and
BUFx4 in RVT and LVT from the kit's INVBUF Liberty files at FF, SS and TT
and from its cell LEFs. No layout was built. It was made with the command
below, with the output folder outside the repository, from the working
tree of commit 448abbd. The script was committed unchanged with commit
f1db2f0::

    python3 scripts/delay_cells.py --platform $FLOW_HOME/platforms/asap7 --out delay_cells_1

Every stage is looked up in the Liberty tables at 10 ps input slew at FF and
20 ps at SS, driving one BUFx2_R input and 2 um of wire (0.924 fF at FF).
A chain for a given delay at FF uses the fewest cells of one type whose
faster edge reaches it at FF, and its cost at SS is its slower edge there,
each stage driving the next through 2 um of wire. The report also gives
20 ps slew at FF and a 3 fF load. The lookup agrees with OpenSTA's delay
calculation to 0.01 ps on HB1xp67_R at FF (15.69 ps rise, 16.14 ps fall).

2 Delay and cost
================

The figures of each cell are listed below. Delays are in ps, area in um2 and
leakage in pW at TT. FF per um2 is the mean FF delay over the area. SS per FF
is the SS delay of a 40 ps chain over its FF delay, the setup paid at SS for
each picosecond of hold delay at FF. The chain columns give cells and SS
delay for 15 ps at FF, and cells, area and SS delay for 40 ps.

==========  ======  ===========  ============  ======  ======  =======  ========  ================
Cell        Area    FF r / f     SS r / f      FF per  SS per  Leakage  15 ps     40 ps
                                               um2     FF
==========  ======  ===========  ============  ======  ======  =======  ========  ================
HB1xp67_R   0.0583  15.7 / 16.1  33.1 / 35.0   273     2.22    51       1, 35.0   3, 0.175, 99.3
HB2xp67_R   0.0729  22.7 / 25.0  47.4 / 55.5   328     2.43    42       1, 55.5   2, 0.146, 112.1
HB3xp67_R   0.0875  30.5 / 35.2  63.0 / 78.6   375     2.56    40       1, 78.6   2, 0.175, 162.1
HB4xp67_R   0.1021  39.1 / 46.4  80.1 / 103.9  419     2.63    40       1, 103.9  2, 0.204, 215.9
BUFx2_R     0.0729  13.5 / 14.2  27.7 / 31.1   191     2.29    136      2, 59.3   4, 0.292, 115.8
BUFx3_R     0.0875  12.5 / 13.2  25.6 / 28.7   147     2.27    205      2, 54.3   4, 0.350, 105.6
BUFx4_R     0.1021  17.6 / 18.7  34.7 / 40.9   178     2.34    239      1, 40.9   3, 0.306, 119.8
HB1xp67_L   0.0583  13.2 / 13.6  25.8 / 27.1   230     2.01    503      2, 51.2   4, 0.233, 99.4
HB2xp67_L   0.0729  19.1 / 20.7  36.5 / 41.8   273     2.17    391      1, 41.8   3, 0.219, 125.2
HB3xp67_L   0.0875  25.5 / 28.8  47.8 / 58.4   310     2.27    370      1, 58.4   2, 0.175, 119.5
HB4xp67_L   0.1021  32.6 / 37.9  60.2 / 76.8   345     2.33    362      1, 76.8   2, 0.204, 158.9
BUFx2_L     0.0729  11.4 / 12.0  21.7 / 24.0   160     2.04    1,342    2, 45.1   4, 0.292, 87.1
BUFx3_L     0.0875  10.6 / 11.1  20.0 / 22.3   124     2.02    2,012    2, 41.5   5, 0.437, 98.9
BUFx4_L     0.1021  15.3 / 15.8  27.3 / 31.4   152     2.04    2,348    1, 31.4   3, 0.306, 90.2
==========  ======  ===========  ============  ======  ======  =======  ========  ================

Every delay cell gives more delay per area than any buffer, and HB1xp67_R
does so at a lower setup cost per picosecond than BUFx2_R. The larger delay
cells fall much more slowly than they rise at SS (HB4xp67_R 80.1 against
103.9 ps), and because hold counts the faster edge at FF and setup the
slower one at SS, their cost per picosecond climbs to 2.6. They also come in
steps of 23 to 39 ps, which overshoot a 10 to 15 ps need and make a 40 ps
need take two cells. The RVT delay cells leak about a third of what BUFx2_R
leaks, and their LVT versions about ten times as much as the RVT ones. Their
drive is weak, so the SS output slew into 3 fF is 69.5 ps for HB1xp67_R
against 27.3 ps for BUFx2_R, far inside the 320 ps limit.

3 Layout
========

The delay cells' LEF views hold pins of the same form as BUFx2's. Both are M1
shapes 18 nm wide, A a vertical strip at x 0.018 to 0.036 um with three stubs
and Y a vertical strip 18 nm in from the right edge with two stubs. The OBS
holds only M1 and the threshold implant layers (RVTN, RVTP), and no pin
comes nearer than 18 nm to an OBS shape. R, L and SL have the same sizes,
pins and M1 obstructions. A V1 landing whose M1 enclosure stays inside the
pin fits on the M2 rows below, in part as the report gives them::

    cell         sites pin shapes  width        x span        y span rows on M3 both  to OBS OBS M1
    HB1xp67          4   A      4  0.018  0.018-0.078   0.063-0.207     4   4/8  0/8   0.018      7
    HB1xp67          4   Y      3  0.018  0.148-0.198   0.027-0.243     6   4/8  0/8   0.031      7
    HB4xp67          7   A      4  0.018  0.018-0.095   0.081-0.207     3   4/8  4/8   0.018      4
    BUFx2            5   A      4  0.018  0.018-0.073   0.063-0.207     4   4/8  4/8   0.018      4
    BUFx2            5   Y      3  0.018  0.145-0.252   0.027-0.243     6   4/8  4/8   0.025      4

"On M3" counts the placements (two site parities, four orientations) in
which the pin can take a landing on an M3 column. The 54 nm site is one and
a half M3 pitches, so HB1xp67, HB3xp67 and BUFx3 never have both pins on the
M3 grid at once, and the router must reach one of them off the grid. BUFx4's
Y pin is off the grid in every placement. The routed top already holds 738
BUFx3 and 1,514 BUFx4 cells with no DRC violation, so neither case is new to
the router. HB4xp67's input has one landing row fewer than BUFx2's. A 40 ps
chain of HB1xp67_R takes 12 sites and 6 signal pins, against 20 sites and 8
pins for BUFx2_R.

The platform's configuration bars every fractional-drive cell with the same
pattern and gives easing congestion as the reason. In RVT the pattern takes
61 of the kit's 202 cells, nearly all of them logic gates of reduced drive,
and the four delay cells only by their names. The kit's Liberty marks none
of the delay cells dont_use. No reason of the kit or the platform therefore
applies to them as such.

4 Recommendation
================

HB1xp67_R should be allowed for hold repair at the top, for the request-port
input buffers and the scan SI links alike. On an SI link one cell gives
15.7 ps at FF for 35.0 ps at SS and 0.058 um2, where a need above 13.5 ps
takes two BUFx2_R (59.3 ps at SS). At a request port two cells give 30.2 ps
at FF for 67.1 ps at SS and three give 44.6 ps for 99.3 ps, at 0.117 and
0.175 um2, against 87.5 and 115.8 ps at SS and 0.219 and 0.292 um2 for three
and four BUFx2_R. Each picosecond of hold delay at FF then costs 2.2 ps of
setup at SS, against 2.3 ps with BUFx2_R. Only the R flavour of HB1xp67
should be taken off the dont-use list, after the pattern, in the top's corner
set-up that the clock-tree and routing stages read. OpenROAD's hold repair
ranks buffers by their delay into their own input per area (224 ps per um2
for HB1xp67_R, 178 for BUFx2_R), so HB1xp67_R would then be its choice.

HB2xp67, HB3xp67 and HB4xp67 should stay barred in every flavour. The repair
would pick HB4xp67_R for its delay per area, and its single step of 39.1 ps
at FF costs 103.9 ps at SS. A need just over that step takes two cells and
216 ps at SS, which the request ports cannot pay, since their worst setup
slack at SS is +19.8 ps with today's buffers ("Hold buffers of the routed
top", section 4). The LVT delay cells cost less setup per picosecond but
leak far more (section 2), and SLVT stays kept for the routed ECO as it is
now.

5 Layout runs
=============

The first layout run with HB1xp67_R must be judged on the points below.

- pin access of HB1xp67 instances, where one pin always lands off the M3 grid
- DRC on V1 and M2 near HB1xp67 instances, above all between abutting cells
  of one chain
- how many HB1xp67_R cells the later setup repair swaps back to buffers,
  since both carry the function of a buffer
- SS slew on nets that an HB1xp67_R drives over a long wire
- request-port setup at SS and the hold margin at FF after routing

6 Measured and not checked
==========================

Delay, slew, capacitance, area and leakage were read from the kit's Liberty
tables, and the chains were built from those lookups with the stated loads.
Pin shapes, landings and obstructions were read from the kit's LEFs and
track grid, and the BUFx3 and BUFx4 counts from the routed top's final
netlist. No cell was placed, routed, extracted or checked for DRC, and no
repair was run with the delay cells allowed. The SS per FF figures hold for
the stated loads, and the top's own request-port buffers show 2.45 on their
real wires and slews. The router's own buffer ranking, internal power,
derates, the slice and whether sign-off accepts the cells were not checked.
The script was seen to fail on a fast RVT library whose HB2xp67_R cell is
renamed, printing ``no cell HB2xp67_ASAP7_75t_R``.
