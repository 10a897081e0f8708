======================================================================
Runs 37 and 38: release 3.0 candidate from a clean checkout of f2e516e
======================================================================

1 Setup
=======

Commit ``f2e516e`` holds the RTL at ``ORDER`` = 4, the new outline and
floorplan, the bench with the large_start run, the recorded figures of run
36 and the pending row of the mutants release bar. It was cloned into an
empty folder with an empty build folder. Run 37 is ``make signoff
THREADS=8`` there, and run 38 the release run of the sign-off command,
``signoff run signoff/taimen_hdc.toml --release --out
build/signoff/release``, in the same checkout after run 37 had ended. Both
ran on a machine with 15 cores and 47 GB of memory, with the sign-off
command at its default core count. Nothing else ran beside them except
editing of documents. The flow's largest step, detailed routing, peaked at
5,192 MB by its own log. The sign-off command's memory was not measured.

2 Results
=========

The two runs are given in the table below.

===  ==================================  ========  ====  ==========================================
Run  Command                             Time      Exit  Verdict
===  ==================================  ========  ====  ==========================================
37   ``make signoff THREADS=8``          1,671 s   0     SIGNOFF PASS, 30 passed, record included;
                                                         "sign-off command and own checks passed"
38   ``signoff run ... --release``       1,144 s   1     SIGNOFF FAIL, 29 passed, failed: mutants
===  ==================================  ========  ====  ==========================================

The final DEF and netlist of run 37 are those of run 35 byte for byte (DEF
sha256 ``31f8723e6ce88177...``), and every figure of the record equals run
36's: setup +0.229 ns, hold +0.051 ns, power 93.62 mW, IR drop 0.134% (VDD)
and 0.127% (VSS), coverage 98.2% of lines and 97.5% of branches, iteration
9,880 cycles, clock-stop run 43,134 sample cycles. Every own check of run
37 passed, the hand-off views included, which were built and read back.

The release run ended::

  PASS  gatesim      22 of 22 items passed, 454 s
  FAIL  mutants      1 of 2 items passed, 272 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL taimen_hdc (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed under the release bars.

3 Mutants
=========

Both runs proved mutants 5, 17 and 101 equivalent, so mutant 31 took
mutant 5's place and the calibration run caught it. The main bench caught
25 of 30, one below the release bar of 26, and 17 of 20 in control. The
misses at the ports were 22 and 29, and 13, 18 and 23, which only the
internal top catches. Run 37 counts both tops and passed at 28 of 30. None
of the five misses can be reached from the ports (Taimen-HDC top-level
test plan, section 6.3), so no port test can raise the count.

The table below gives every mutants run of this RTL with the bench of
``135cccc``.

==============  =====  ====================  ================  ==========
Run             Cores  Proved equivalent     Main bench alone  Both tops
==============  =====  ====================  ================  ==========
test plan 6.3   6      5, 17, 101            25 of 30          28 of 30
test plan 6.3   4      5, 17, 101            25 of 30          28 of 30
36              8      17, 101               24 of 30          27 of 30
37              15     5, 17, 101            25 of 30          28 of 30
38              15     5, 17, 101            25 of 30          not run
==============  =====  ====================  ================  ==========

In run 36, beside other work, the proof of mutant 5 reached its bound of
20 s of processor time and left no verdict in its log.

4 What stays open
=================

Release 3.0 is not signed off under the release bars. The item stands in
``signoff/pending`` with a reason that starts with 'tool:', because mutant
22 has no effect by the project's divider count proof (``make
check-solver-count``, passed in run 37) and the command's bounded proof
does not decide it. Three attempts were made at the count: the large_start
run, which caught mutant 2; a measurement of the iteration at the ports
with mutants 29 and 96 on, which gave 9,880 cycles, the same as without
them; and the divider count proof for mutant 22, which the command cannot
take in. The best figure is 25 of 30 (runs 37 and 38).
