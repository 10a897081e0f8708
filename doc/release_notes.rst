========================
Taimen-HDC release notes
========================

1 Release 8.0
=============

Release 8.0 mends a fault of the calibration units and lays the block out
again from synthesis, with the outline, pins, macro positions, supply straps
and spare cells of release 7.0.

* An abort in MEASURE while the CORDIC was rotating no longer corrupts the
  next calibration commit. In release 7.0 the rotation stood behind the
  CORDIC's closed clock gate, finished when the gate opened at the next
  MEASURE, and its done answered the Goertzel bank's first start, so the
  pass of harmonic 2 used a stale cosine. The CORDIC now ends a rotation on
  an abort with busy and done low (Taimen-HDC specification, sections 6.2
  and 6.3.3). The abort also clears the read-pending flags of the capture
  reader and of the terms port, which could clock their output registers
  once when the gates opened again without changing a result (section 9.4).

Software sees a difference only in the commit that follows such an abort.
The register map and REVISION (0x01) are unchanged, and no flip-flop was
added. The changes of the figures are given in the table below, from the
layout of run 71, the recorded sign-off run 72 and the own checks of run 73
(Taimen-HDC run records, runs 71 to 74).

================================================  ==========================  ==========================
Figure                                            8.0                         7.0
================================================  ==========================  ==========================
Cells at synthesis                                110,925                     110,634
Power, workload run, typical corner               71.57 mW                    72.42 mW
Worst setup, slow                                 +0.747 ns (cal_clk,         +0.267 ns (cal_stop_req
                                                  Goertzel engine 6)          input budget)
Worst setup of cal_clk, smp_clk, reg_clk, slow    +0.747, +1.073, +2.952 ns   +0.672, +0.994, +3.719 ns
Worst hold, fast                                  +0.085 ns                   +0.091 ns
Worst recovery                                    +1.438 ns (reg_rst_n)       +1.538 ns (reg_rst_n)
Clock insertion, slow: smp, cal, reg, scan        1.541, 2.099, 1.533,        1.707, 2.333, 1.821,
                                                  2.419 ns                    2.572 ns
Reset release, slow: smp, cal, reg                3.43, 6.07, 7.92 ns         4.17, 6.22, 5.88 ns
Static IR drop, VDD / VSS                         0.148 / 0.150%              0.140 / 0.119%
Wire length                                       6,374,853 um                6,614,572 um
================================================  ==========================  ==========================

``make signoff`` from a clean checkout of the release commit ``2b146e3``
gave SIGNOFF PASS with the goals and the record and passed every own check
(run 73). The release run of the sign-off command failed on the mutants bar
at the ports alone, 25 of 30 against 26, with the draw of releases 5.0 to
7.0 (run 74), so release 8.0 is not signed off under the release bars.

2 Release 7.0
=============

Release 7.0 mends two faults of calibration control and lays the block out
again from synthesis, with the outline, pins, macro positions, supply
straps and spare cells of release 6.0.

* An event during a calibration pause is no longer lost. A sample-clock
  stop or a register reset during a pause, or a sample reset during a pause
  before the capture, now aborts the iteration when the pause ends
  (Taimen-HDC specification, section 12). In release 6.0 the event's flag
  could clear within the pause, and the iteration went on and committed.
* A software commit is pending from the register edge of its COMMIT write.
  In release 6.0 a calibration commit whose request reached the store at
  that edge was taken first, and the software set was applied after it
  without CAL_DROP (Taimen-HDC interface document, section 7).

Software sees a difference only in these two cases. The register map and
REVISION (0x01) are unchanged. The ECO stage of the flow now has OpenROAD
check the antennas of the routed layout and buffers a gate pin over the
rule, which put one buffer at A_ADDR[3] of capture macro 5. The changes of
the figures are given in the table below, from the layout and own checks of
run 67 and the recorded sign-off run 68 (Taimen-HDC run records, runs 65 to
70).

================================================  ==========================  ==========================
Figure                                            7.0                         6.0
================================================  ==========================  ==========================
Cells at synthesis                                110,634                     110,866
Power, workload run, typical corner               72.42 mW                    71.57 mW
Worst setup, slow                                 +0.267 ns (cal_stop_req     +0.638 ns (cal_stop_req
                                                  input budget)               input budget)
Worst setup of cal_clk, smp_clk, reg_clk, slow    +0.672, +0.994, +3.719 ns   +0.726, +1.075, +4.329 ns
Worst hold, fast                                  +0.091 ns                   +0.086 ns
Worst recovery                                    +1.538 ns (reg_rst_n)       +1.520 ns (cal_rst_n)
Clock insertion, slow: smp, cal, reg, scan        1.707, 2.333, 1.821,        1.471, 2.166, 2.011,
                                                  2.572 ns                    2.611 ns
Reset release, slow: smp, cal, reg                4.17, 6.22, 5.88 ns         3.86, 6.85, 5.88 ns
Static IR drop, VDD / VSS                         0.140 / 0.119%              0.128 / 0.119%
Wire length                                       6,614,572 um                6,250,083 um
================================================  ==========================  ==========================

``make signoff`` from a clean checkout of the release commit ``beffeec``
gave SIGNOFF PASS with the goals and the record and passed every own check
(run 69). The release run of the sign-off command failed on the mutants bar
at the ports alone, 25 of 30 against 26, with the draw of releases 5.0 and
6.0 (run 70), so release 7.0 is not signed off under the release bars.

The specification and the interface document also state what release 6.0
already did but did not say: the tone bins at which calibration reduces the
harmonics, the stop point after a capture, the solver's handling of zero
and the order of its sums, and the edges of the stop handshake and of the
status after a commit.

3 Release 6.0
=============

Release 6.0 places spare cells for metal-only changes into the block of
release 5.0, with the outline, every pin, the macro positions, the supply
straps, the RTL and the function at every port unchanged. 89 clusters of
18 cells stand on a grid over the south and north bands, each with two
NAND2, two NOR2, two inverters, an AND-OR, a multiplexer, an XOR, a buffer,
one reset flip-flop of each functional domain and five tie cells
(Taimen-HDC specification, section 13.6). The release also takes back the
cal_clk setup, recovery and hold margins that release 5.0 gave up. The
changes are given in the table below, against release 5.0, from the layout
and own checks of run 61 and the recorded sign-off run 62 (Taimen-HDC run
records, runs 56 to 64).

================================================  ==========================  ==========================
Figure                                            6.0                         5.0
================================================  ==========================  ==========================
Spare cells, count / area                         1,602 / 24,706.7            0
                                                  um\ :sup:`2`
Utilization at start, placed, routed              61.94 (62.44 with spares),  61.94, 63.31, 64.61%
                                                  63.82, 65.24%
Power, workload run, typical corner               71.57 mW                    71.94 mW
Worst setup of cal_clk, slow                      +0.726 ns (Goertzel         +0.410 ns (solver update
                                                  multiply)                   into the staging bank)
Worst setup of smp_clk, slow                      +1.075 ns                   +0.829 ns
Worst setup of reg_clk, slow                      +4.329 ns                   +3.870 ns
cal_stop_req input / cal_stop_ack output, slow    +0.638 / +1.941 ns          +0.653 / +1.923 ns
cor_data output hold, slow                        +0.694 ns                   +0.847 ns
Worst hold, fast                                  +0.086 ns                   +0.042 ns
Worst recovery                                    +1.520 ns (cal_rst_n)       +0.641 ns (reg_rst_n)
Clock insertion, slow: smp, cal, reg, scan        1.471, 2.166, 2.011,        1.560, 2.308, 1.668,
                                                  2.611 ns                    2.406 ns
Clock skew, slow: smp, cal, reg, scan             0.285, 0.308, 0.067,        0.255, 0.291, 0.072,
                                                  0.376 ns                    0.310 ns
Reset release, slow: smp, cal, reg                3.86, 6.85, 5.88 ns         3.06, 6.36, 7.17 ns
Static IR drop, VDD / VSS                         0.128 / 0.119%              0.135 / 0.118%
Wire length                                       6,250,083 um                6,330,920 um
Mutants at the ports, release bar 26              25 of 30                    25 of 30
================================================  ==========================  ==========================

The three margins were taken back at their causes. The store-to-staging
hold delay now goes on the store's own input to each staging multiplexer,
so the solver's update paths into staging no longer pass through it
(+1.185 ns against +0.410 ns). The register-reset flags of the cal and smp
domains are placed by reg_rst_n's pin and at the west end of the south
band, so reg_rst_n no longer crosses the die through 22 buffers. The ECO's
hold repair keeps 0.05 ns more at the SRAM clock pins, the gap measured
between its timer and the sign-off on release 5.0's worst hold endpoints.

Some figures are worse than in release 5.0, each within its limit. The
scan_clk feed is balanced to the latest tree, which is now the smp tree at
the capture writer, and reaches 2.611 ns of 2.7 ns. The reg tree ends 0.34 ns
later than at release 5.0, within the spread of the cal tree. The sample
and calibration reset releases are 0.79 ns and 0.49 ns later, and the
cor_data output hold at slow is 0.153 ns less.

For the chip, the outline, every pin, the supply straps and the ports are
those of release 5.0, so the chip floorplan stays and only the views are
replaced. The spare list is a new view, and the integration notes say how
a metal-only change is made on this block (Taimen-HDC integration notes).

Release 6.0 is commit ``9651f53``. ``make signoff THREADS=8`` from a clean
checkout of that commit rebuilt the layout of run 61 byte for byte in
2,190 s, at most 14.2 GB. The sign-off command gave SIGNOFF PASS with the
die-area and power goals and the record included, and every own check
passed. The release run of the sign-off command in the same checkout,
``signoff run signoff/taimen_hdc.toml --release``, failed in 1,423 s, at
most 13.8 GB, on the mutants bar alone, 25 of 30 mutants caught at the
ports against 26, with the same draw and survivors as release 5.0. Release
6.0 is therefore not signed off under the release bars. Both runs used a
machine of 15 cores (Taimen-HDC run records, runs 63 and 64).

4 Release 5.0
=============

Release 5.0 lays the block of release 4.0 out again on an outline derived
from its own netlist, with the RTL, the function at every port, the
registers, the modes and the port budgets unchanged. Release 4.0 had kept
the outline of release 3.0, which 62% starting utilization gave for the
119,484 cells of the ungated netlist, so the gated netlist started at
60.42%. The new die is 2,823.84 um x 1,776.60 um, 2.4% smaller, and the
bands, the capture macro row, the bins and terms macros, the south and west
pins and the supply straps are placed again for it (Taimen-HDC
specification, section 13). The changes are given in the table below,
against release 4.0, from the layout and own checks of run 52 and the
recorded sign-off run 53 (Taimen-HDC run records, runs 47 to 55).

================================================  ==========================  ==========================
Figure                                            5.0                         4.0
================================================  ==========================  ==========================
Die                                               2,823.84 um x 1,776.60 um   2,857.44 um x 1,799.28 um
Die area                                          5,016,834.1 um\ :sup:`2`    5,141,334.6 um\ :sup:`2`
Utilization at start, placed, routed              61.94, 63.31, 64.61%        60.42, 61.92, 63.74%
Cells at synthesis                                110,866                     110,866
Power, workload run, typical corner               71.94 mW                    72.99 mW
Sequential / clock-tree power                     37.05 / 11.61 mW            37.1 / 11.7 mW
Worst setup, slow / worst hold                    +0.410 / +0.042 ns          +0.363 / +0.048 ns
Worst setup of cal_clk, slow                      +0.410 ns (solver update    +0.735 ns (Goertzel
                                                  into the staging bank)      multiply)
Worst setup of smp_clk, slow                      +0.829 ns (lane 7           +1.119 ns
                                                  multiply-add)
Worst setup of reg_clk, slow                      +3.870 ns (AXI read data)   +3.471 ns
cal_stop_req input, slow                          +0.653 ns                   +0.363 ns
Reset release, slow: smp, cal, reg                3.06, 6.36, 7.17 ns         4.16, 6.90, 8.79 ns
Clock insertion, slow: smp, cal, reg, scan        1.560, 2.308, 1.668,        1.640, 2.454, 1.686,
                                                  2.406 ns                    2.567 ns
Clock skew, slow: smp, cal, reg, scan             0.255, 0.291, 0.072,        0.367, 0.284, 0.092,
                                                  0.310 ns                    0.449 ns
Static IR drop, VDD / VSS                         0.135 / 0.118%              0.140 / 0.126%
Mutants at the ports, release bar 26              25 of 30                    25 of 30
================================================  ==========================  ==========================

Four figures are worse than in release 4.0, for the causes below.

* The worst cal_clk setup falls from +0.735 ns to +0.410 ns. The worst path
  is now the solver's update into the staging bank, which shares its last
  gates with the paths from the store into that bank. Those paths go from
  reg_clk, whose tree ends 0.35 to 0.71 ns before the cal tree, so hold
  repair puts about 1 ns of delay cells on them, at the staging inputs
  (specification, section 9.1).
* The worst smp_clk setup falls from +1.119 ns to +0.829 ns, on a Horner
  multiply-add of lane 7 whose x\ :sup:`2` register drives its partial
  products through four weak fan-out buffers. The lane slices are 352.98 um
  wide instead of 357.18 um, and the south band is fuller at placement
  (71.9% against 69.1% on the layout of run 43).
* The worst hold falls from +0.048 ns to +0.042 ns, at capture macro 5
  A_DIN[1] at the fast corner. The capture write inputs need about 0.4 ns of
  hold at that corner, and the flow's hold repair aims at its own
  extraction with a margin of 0.06 ns.
* The cal_clk skew grows from 0.284 ns to 0.291 ns, within its 0.7 ns limit.

For the chip, the outline, the position of every signal pin on the south
edge and of the register interface on the west edge, and the supply straps
change, so the chip floorplan and the hand-off views of release 4.0 must be
replaced (Taimen-HDC integration notes). The ports, the pin order, the
modes, the port budgets and the identification register are unchanged.

The flow changed in four places besides the numbers of the floorplan. The
bands are held by placement fences in a first global placement that is not
timing-driven, in place of moving cells after a timing-driven one
(Taimen-HDC design review, K2). The capture macro row keeps its offset
against the routing tracks, because two macro pins were not reached at
y = 342 um (K6). The tie nets into the macros are kept whole through
timing-driven placement, which had left 1.08 ns of slew on the terms
macro's BIST inputs (run 48). Every SRAM input with a driver more than
100 um away gets a diode beside its pin, because one such net of the
routing stage broke the sign-off antenna rule (run 51). The own clock-gate
enable check was removed, because the sign-off slack check times every
gate enable at every corner in both modes. On run 53 the worst enable
setup is +3.102 ns and the worst enable hold +0.481 ns.

Release 5.0 is commit ``630f8b7``. ``make signoff THREADS=8`` from a clean
checkout of that commit rebuilt the layout of run 52 byte for byte in
2,068 s, at most 13.9 GB. The sign-off command gave SIGNOFF PASS with the
die-area and power goals and the record included, and every own check
passed, the starting utilization included. The release run of the sign-off
command in the same checkout, ``signoff run signoff/taimen_hdc.toml
--release``, failed in 1,321 s, at most 14.1 GB, on the mutants bar alone,
with the other 29 checks passing (Taimen-HDC run records, runs 54 and 55).
Both ran on 15 cores with the sign-off command at its default job count.
The mutants bar stays open, so release 5.0 is not signed off under the
release bars.

5 Release 4.0
=============

Release 4.0 clocks the register groups that hold their value in most cycles
through clock gates of their own, with the function at every port and every
software-visible register unchanged (Taimen-HDC specification, section
9.4). The 52 group gates stand beside the five unit gates of release 3.0:
both banks of every evaluator lane, the write and read words of every
capture macro, the pass coefficients and bin buffer of every Goertzel
engine, the normal-equation datapath and term register, the solver's
register file and staging bank, the shadow and the store. The groups were
chosen from the split of the release 3.0 power by register group
(Taimen-HDC run records, run 36). The block is laid out again on the outline
of release 3.0, with the same bands, macro positions and pin order. The
changes are given in the table below, against release 3.0, from the
recorded sign-off run and the own checks of the release layout (runs 43 and
44).

================================================  ==========================  ==========================
Figure                                            4.0                         3.0
================================================  ==========================  ==========================
Clock gates, unit / group                         5 / 52                      5 / 0
Cells at synthesis                                110,866                     119,484
Power, workload run, typical corner               72.99 mW                    93.62 mW
Sequential / clock-tree power                     37.1 / 11.7 mW              52.6 / 17.3 mW
Worst setup, slow / worst hold                    +0.363 / +0.048 ns          +0.229 / +0.051 ns
Worst setup of cal_clk, slow                      +0.735 ns (Goertzel         +0.229 ns (capture macro
                                                  multiply)                   3 read)
Reset release, slow: smp, cal, reg                4.16, 6.90, 8.79 ns         3.74, 8.87, 10.01 ns
Clock insertion, slow: smp, cal, reg, scan        1.640, 2.454, 1.686,        1.468, 2.190, 1.638,
                                                  2.567 ns                    2.318 ns
Clock skew, slow: smp, cal, reg, scan             0.367, 0.284, 0.092,        0.261, 0.230, 0.053,
                                                  0.449 ns                    0.279 ns
Utilization at start, placed, routed              60.42, 61.92, 63.74%        61.87, 63.21, 64.56%
Static IR drop, VDD / VSS                         0.140 / 0.126%              0.134 / 0.127%
Calibration iteration                             9,880 cycles                9,880 cycles
Clock-stop run                                    43,134 sample cycles        43,134 sample cycles
Latency, converter port to output port            8 cycles                    8 cycles
Lines / branches covered                          98.2 / 97.3%                98.2 / 97.5%
Mutants at the ports, release bar 26              25 of 30                    25 of 30
================================================  ==========================  ==========================

For the chip, the outline, the pins, the supply straps and the ports are
those of release 3.0, and the identification register reads the same. The
clock trees, the scan chains and the timing of the hand-off views change,
so the views of release 4.0 replace those of release 3.0 (Taimen-HDC
integration notes).

Three layout changes came with the gates. The capture read registers are
placed level with their macro pins, which took 1.3 ns of wire off the
worst path of release 3.0. The cal reset synchronizer is fixed at the centre
of its reset pins, and the buffer chains that timing-driven placement put
on the reset nets are taken out, which brought the cal release from 8.87
ns to 6.90 ns of the 10 ns period. The reg tree has no delay cell at its
root any more, because with the shadow and store gates it had become the
latest tree and took scan_clk over the insertion limit. The review of the
gating plan (Taimen-HDC design review, J1 to J5) removed the operand gates
of the Goertzel engines, which opened in nearly every cycle, and put the
capture word gates into their channels.

The starting utilization falls to 60.42%, under the 62% +/- 1 point of the
floorplan target, because the outline of release 3.0 is kept and the gates
took the load-enable multiplexers out of the netlist. The mutants check
draws again for the new RTL, and the main bench catches 25 of 30 at the
ports against the release bar of 26. No run can be added, because the main
bench is locked, and none of the five misses can be reached from the ports
(Taimen-HDC top-level test plan, section 6.4).

Release 4.0 is commit ``27b3bdf``. ``make signoff THREADS=8`` from a clean
checkout of that commit rebuilt the layout of run 43 byte for byte in
2,279 s. The sign-off command gave SIGNOFF PASS with the power goal and the
record included, and every own check passed except the starting
utilization. The release run of the sign-off command in the same checkout,
``signoff run signoff/taimen_hdc.toml --release``, failed in 1,473 s on the
mutants bar alone, with every other check passing (Taimen-HDC run records,
runs 45 and 46). Both ran on 15 cores with the sign-off command at its
default core count. Release 4.0 is therefore not signed off, and release
2.0 stays the signed-off release.

6 Release 3.0
=============

Release 3.0 builds the block at ``ORDER`` = 4, the legal value nearest the
planned size, so every lane corrects up to the fourth power with three
coefficients, c\ :sub:`2` to c\ :sub:`4`, and each of eight Goertzel engines
serves one lane (Taimen-HDC specification, sections 1 and 6.3). The RTL is
release 2.0's with the default ``ORDER`` changed. The block is laid out on
the outline that 62% starting utilization gives at 1.6:1 for that netlist,
and the floorplan was designed again for the larger evaluator and bank
(section 13). The changes are given in the table below, against release
2.0, from the recorded sign-off run and the own checks of the release
layout (Taimen-HDC run records, runs 35 and 36).

================================================  ==========================  ==========================
Figure                                            3.0                         2.0
================================================  ==========================  ==========================
``ORDER``, coefficients per lane                  4, three                    3, two
Cells at synthesis, block                         119,484                     83,710
Cells at synthesis, Goertzel bank / solver        49,672 / 14,120             28,244 / 12,004
Die                                               2,857.44 um x 1,799.28 um   2,618.88 um x 1,648.08 um
Die area                                          5,141,335 um2               4,316,124 um2
Utilization at start, placed, routed              61.87, 63.21, 64.56%        61.45, 62.97, 64.36%
Wire length                                       6,912,500 um                4,922,191 um
Worst setup, slow / worst hold                    +0.229 / +0.051 ns          +0.895 / +0.051 ns
Latency, converter port to output port            8 cycles (limit 10)         6 cycles (limit 8)
Calibration iteration                             9,880 cycles                8,494 cycles
Clock-stop run                                    43,134 sample cycles        38,975 sample cycles
Power, workload run, typical corner               93.62 mW                    69.92 mW
Static IR drop, VDD / VSS                         0.134 / 0.127%              0.127 / 0.117%
Clock insertion, slow: smp, cal, reg, scan        1.468, 2.190, 1.638,        1.341, 2.025, 1.518,
                                                  2.318 ns                    2.245 ns
Clock skew, slow: smp, cal, reg, scan             0.261, 0.230, 0.053,        0.272, 0.267, 0.035,
                                                  0.279 ns                    0.309 ns
Reset release, slow: smp, cal, reg                3.74, 8.87, 10.01 ns        4.82, 8.53, 8.12 ns
Lines / branches covered                          98.2 / 97.5%                97.5 / 96.6%
Mutants at the ports, release bar 26              25 of 30 (run 38), 24       26 of 30 (run 33)
                                                  if mutant 5 is not proved
================================================  ==========================  ==========================

For the chip, the outline, every pin position and the supply straps
change with the larger die, as given in the Taimen-HDC integration notes,
section 2. The ports, the pin order along each edge, the pin layers and
shapes, the modes and the clocks are those of release 2.0. The
identification register reports ``ORDER`` = 4, and software sees three
coefficients a lane (Taimen-HDC interface document).

The worst setup path is now a read of capture macro 3 into its read
register on cal_clk, at +0.229 ns, where the macro's read access takes 7.02
ns of the 10 ns period. The cal tree and the cal reset release are longer
on the larger die (2.190 ns against 2.7, and 8.866 ns against 10) and
within their limits.

The testbench gained the large_start run, which commits a large set and
matches the first calibration commit exactly against the model. It catches
a fault in an exponent bit of the solver that no other run reaches
(Taimen-HDC top-level test plan, sections 2.10 and 6.3).

The power at the typical corner rose from 69.92 to 93.62 mW with the larger
evaluator and bank: 119,484 cells against 83,710, and 13,482 registers
against 10,038 at synthesis of the ``ORDER`` = 3 RTL (run 25). Sequential
cells take 52.6 mW of it and the clock trees 17.3 mW (run 36).

Release 3.0 is commit ``f2e516e``. ``make signoff THREADS=8`` from a clean
checkout of that commit gave SIGNOFF PASS with every own check passing, the
hand-off views included, in 1,671 s, and rebuilt the layout of run 35 byte
for byte. The release run of the sign-off command in the same checkout,
``signoff run signoff/taimen_hdc.toml --release``, failed in 1,144 s on the
mutants bar alone, with every other check passing (Taimen-HDC run records,
runs 37 and 38). Both ran on 15 cores with the sign-off command at its
default core count. Release 3.0 is therefore not signed off, and release
2.0 stays the signed-off release.

The release bar for mutants at the ports is not met. At ``ORDER`` = 4 the
check draws again, and the main bench catches 25 of 30 (run 38) where the sign-off
proves mutant 5 equivalent within its bound of 20 s of processor time, and
24 of 30 where it does not, against 26. The other misses change no output
or cannot be seen at the ports (test plan, section 6.3). The pending list
holds the item as a fault of the proof bound, because mutant 22 is
equivalent by the project's divider count proof. ``ORDER`` = 6 stays not
legal (Taimen-HDC design review, finding G1).

7 Release 2.0
=============

Release 2.0 recovers area in the Goertzel bank with the function unchanged
at every port. At ``ORDER`` = 3 each of four Goertzel engines serves two lanes
with one 18 x 36 and one 16 x 12 multiplier, where release 1.1 had eight
engines with two of each (Taimen-HDC specification, section 6.3). The
solver's two multiply stages share one 32 x 16 multiplier (section 6.5).
ECO 1's reset of the solver accumulator's sign is part of the RTL, so main
builds one layout and no ECO patch. The block is laid out again on the
outline that 62% starting utilization gives at 1.6:1 (section 13.1). The
changes are given in the table below, against release 1.1, from the release
run of release 2.0 and ``make signoff`` in the same checkout (Taimen-HDC run
records, runs 32 and 33).

================================================  ==========================  ==========================
Figure                                            2.0                         1.1
================================================  ==========================  ==========================
Cells at synthesis, Goertzel bank                 28,244                      74,494
Cells at synthesis, solver                        12,004                      14,092
Cells at synthesis, block                         83,710                      133,437
Standard-cell area, routed                        1,442,947 um2               1,990,640 um2
Die                                               2,618.88 um x 1,648.08 um   2,880 um x 1,800 um
Die area                                          4,316,124 um2               5,184,000 um2
Utilization at start, placed, routed              61.45, 62.97, 64.36%        61.8, 63.0, 64.3%
Wire length                                       4,922,191 um                6,947,840 um
Worst setup, slow / worst hold                    +0.895 / +0.051 ns          +0.496 / +0.065 ns
Calibration iteration                             8,494 cycles                4,376 cycles
Clock-stop run                                    38,975 sample cycles        18,396 sample cycles
Power, workload run, typical corner               69.92 mW                    79.1 mW
Static IR drop, VDD / VSS                         0.127 / 0.117%              0.119 / 0.125%
Clock insertion, slow: smp, cal, reg, scan        1.341, 2.025, 1.518,        1.508, 2.456, 2.101,
                                                  2.245 ns                    2.602 ns
Clock skew, slow: smp, cal, reg, scan             0.272, 0.267, 0.035,        0.197, 0.315, 0.103,
                                                  0.309 ns                    0.373 ns
Lines / branches covered                          97.5 / 96.6%                97.8 / 96.9%
Mutants at the ports, release bar 26              26 of 30 (run 33)           26 of 30 (run 23)
================================================  ==========================  ==========================

The chip floorplan changes with the outline. The ports, the pin order along
each edge, the pin layers and shapes, the modes, the clocks and the register
map are those of release 1.1. The pins move with the shorter edges, as given
in the Taimen-HDC integration notes, section 2.

The testbench's workload run now opens and closes its window one nanosecond
after a falling edge of the sample grid. Before, it opened the window in the
same time step as the falling-edge count of valid words and closed it at a
register-clock instant, and with release 2.0's iteration it counted one
valid word more than sample edges (Taimen-HDC top-level test plan, section
8). With that bench the release 1.1 RTL and release 2.0 pass every run. The
bench gained one run, bin175, with exact first commits at TONE_BIN 175 and
MU_SHIFT 0, which catches a fault in one Goertzel engine's COS copy at the
ports (test plan, section 6.2).

Release 2.0 is commit ``2d75f0a``. ``make signoff THREADS=8`` from a clean
checkout of that commit gave SIGNOFF PASS with every own check passing, the
hand-off views included, in 1,392 s, and the release run of the sign-off
command in the same checkout, ``signoff run signoff/taimen_hdc.toml
--release``, gave SIGNOFF PASS in 974 s (Taimen-HDC run records, runs 32
and 33). Both ran on 15 cores with the sign-off command at its default core
count, and rebuilt the layout of run 27 byte for byte.

The mutants bar at the ports is met exactly, with 26 of 30, and only where
the sign-off proves mutant 3 equivalent within its bound of 17 s of
processor time. The proof ended in time in four of seven runs of the same
RTL, at no consistent core count, and where it does not end the release run
fails on 25 of 30 (Taimen-HDC top-level test plan, section 6.2).

``ORDER`` = 6 is not legal, as in release 1.1, because its clock-stop run
takes 65,030 sample cycles (Taimen-HDC design review, finding G1).

8 Release 1.1
=============

The files named in this section are those of commit ``618b2a0``. Main holds
the change in its RTL (section 2).

Release 1.1 is release 1.0 with ECO 1, a metal-only change of the routed 1.0
database that gives the sign bit of the solver's accumulator a reset on the
solver's own reset (Taimen-HDC design review, finding E1). From an
all-unknown start the 1.0 netlist lost its solver state in the first solve
and reg_irq went unknown, in the four-state simulator, although the value
cannot change a result. The 1.1 netlist passes clock_stop, calibration and
resets from an all-unknown start with every reset at its minimum length.

The released design of 1.0 is frozen. The RTL change and the bench change
are the patch ``eco/eco1_accumulator_sign.patch``, which the build applies to
a copy, and ``flow/eco1.tcl`` changes the routed 1.0 database by query. One
RESET_B pin moves from the constant tree to the nearest leaf of the solver's
reset tree, two nets are routed again, and no cell is added, removed or
moved. The hand-off views of ``make handoff`` are built from the ECO's
layout. The figures of the ECO layout are those of release 1.0 except as
given in the table below (Taimen-HDC run records, run 21).

================================================  ==========================  ==================
Figure                                            1.1 (ECO 1)                 1.0
================================================  ==========================  ==================
Cells added, removed, resized, moved              0, 0, 0, 0
Nets routed again                                 2
Recovery slack at the changed pin, slow           +4.19 ns                    (tied high)
Mutants at the ports, release bar 26              26 of 30 (run 23)           26 of 30
================================================  ==========================  ==================

Release 1.1 is commit ``618b2a0``. ``make signoff`` from a clean checkout
of ``08fca30`` gave SIGNOFF PASS for release 1.0 and every own check of both
layouts passing, and ``make eco1-signoff`` in that checkout at ``618b2a0``,
after a make dependency was added, gave SIGNOFF PASS for ECO 1 (Taimen-HDC
run records, run 22). In the same checkout the release run of the ECO's
configuration, ``signoff run -j 4 signoff/taimen_hdc_eco1.toml --release``,
gave SIGNOFF PASS with 26 of 30 mutants caught at the ports, exactly the bar
(run 23). ``make signoff`` from a clean checkout of ``618b2a0`` gave SIGNOFF
PASS for release 1.0 and for ECO 1, with every own check of both passing, in
one command (run 24).

The new measurements of 1.1 are the phase tolerance of reg_clk against
cal_clk at the pins, 0.37 ns late and 0.20 ns early (Taimen-HDC integration
notes, section 4.3), the same on both layouts.

The mutants bar of the ECO's release run depends on the proof of mutant 4,
which is equivalent, finishing within its bound of 20 s of processor time.
With 15 or 8 cores the proof did not finish beside the other checks, the
mutant counted as a survivor and the release run failed on 25 of 30; with
four cores it finished (Taimen-HDC top-level test plan, section 7). The
release run of 1.1 is therefore made with four cores, in about 70 minutes.
``make eco1-signoff ECO1_SIGNOFF_FLAGS="--release -j 4"`` passes the same
flags to the sign-off command and adds the ECO's own checks; it has not been
run in that form.

9 Release 1.0
=============

8.1 Contents
------------

Release 1.0 is commit ``4fba3df``, whose ``make signoff``
from a clean checkout gave SIGNOFF PASS with every own check passing (run
19). It is the hardened block ``taimen_hdc`` at ``ORDER`` = 3 in IHP
SG13G2, a die of 2,880 um x 1,800 um with nine SRAMs. It contains the
following.

* The RTL, frozen at ``ORDER`` = 3 with the one later change of finding C1
  of the Taimen-HDC design review, and the bit-exact reference model.
* The self-checking testbench with nine runs at the ports, and an internal
  top that runs three of them with checkers on the clock gates and the
  macro ports.
* Constraints for the func and shift modes.
* The layout flow from synthesis to GDS with a database per stage, and the
  ECO on the extracted routed layout.
* The hand-off views of ``make handoff``: GDS, abstract LEF, timing models
  at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, netlists without
  and with supply pins, SPEF, DEF, and SDCs for both modes that stand alone,
  read back at the end of the step.
* The Taimen-HDC integration notes, with the outline, pins, supplies, clocks,
  resets, clock stop, scan, port budgets and views.

8.2 Figures
-----------

The main figures of the release layout are given in the table below, from
run 18 and the whole sign-off runs on it, which gave SIGNOFF PASS (Taimen-HDC
run records, runs 18 and 19).

================================================  ==========================  ==================
Figure                                            Measured                    Limit
================================================  ==========================  ==================
Worst setup slack, both modes, three corners      +0.496 ns                   0
Worst hold slack, both modes, three corners       +0.065 ns                   0
Clock insertion delay at slow, worst (scan_clk)   2.602 ns                    2.7 ns
Clock skew at slow, smp_clk / others worst        0.197 / 0.373 ns            0.5 / 0.7 ns
Reset release, cal domain at slow                 8.80 ns                     10 ns
Latency, converter port to output port            6 cycles                    8 cycles
Calibration iteration                             4,376 cycles                18,000 cycles
Reapply after a restart                           19 sample cycles            64
Static IR drop, worst rail                        0.125% (1.50 mV)            3% per rail
Starting utilization                              61.8%                       62%
Synthesized cells                                 133,446                     230,000
Mutants caught, all modules / control             29 of 30 / 18 of 20         26 / 14
================================================  ==========================  ==================

8.3 Open items
--------------

The items below are open or unchecked in 1.0.

* ``make signoff`` makes an ordinary run of the sign-off command. A release
  run (``--release``) was not made. Its mutants check would count the nine
  runs at the ports alone, which catch 26 of 30, exactly the bar.
* The kit's extra DRC rules and the density rules were not run.
* From an all-unknown start the synthesized netlist fails the clock_stop
  run in the four-state simulator, through solver registers without reset.
  This was not analysed further.
* One nominal SPEF serves every corner, and the stand-alone SDCs hold for
  this netlist only.
* The Goertzel bank and the solver are about twice their planned size, so
  the block is built at ``ORDER`` = 3, not the planned 5.
