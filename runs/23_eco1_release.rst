================================================================
Run 23: release bars on the ECO 1 layout (``--release``)
================================================================

1 Runs
======

The sign-off command ran with its release bars on the ECO 1 layout, in the
clean checkout of commit ``618b2a0`` (release 1.1) whose build is that of
run 22, with nothing else running on the machine. At a release nothing may
be open, and the mutants bar counts only the nine runs of the design's own
bench at the ports. The command was run three times, with a different
number of cores, as given in the table below.

======  ====================================================  =========  =======================================
Run     Command                                               Time       Verdict
======  ====================================================  =========  =======================================
23a     ``signoff run signoff/taimen_hdc_eco1.toml            47 min     SIGNOFF FAIL: mutants, 25 of 30 at the
        --release --out build/signoff/eco1_release``                     ports; every other check passed
        (all 15 cores)
23b     the same with ``-j 8``                                stopped    mutants failed in the same way after
                                                              at 29 min  24 minutes; the run was stopped, as the
                                                                         checks still to come had passed in 23a
23c     the same with ``-j 4``                                70 min     SIGNOFF PASS, 31 checks
======  ====================================================  =========  =======================================

Run 23c ended::

  PASS  frozen       7 of 7 items passed, 1157 s
  PASS  drc          3 of 3 items passed, 2744 s
  PASS  routing      6 of 6 items passed, 3194 s
  PASS  gatesim      18 of 18 items passed, 3234 s
  PASS  ir           2 of 2 items passed, 3632 s
  PASS  mutants      2 of 2 items passed, 3795 s
          note: survivor 8 (all): .../eco1/src/rtl/hdc_solver.sv:617: u_solver.divide_count[2] stuck at 0 ...
          note: survivor 12 (all): .../eco1/src/rtl/hdc_clock_gate.sv:12: u_cal_ctrl.enable_normal stuck at 1 ...
          note: survivor 18 (all): .../eco1/src/rtl/hdc_sram_1p_256x48.sv:24: u_normal_eq.u_bins_mem.clk inverted ...
          note: survivor 22 (all): .../eco1/src/rtl/hdc_solver.sv:366: 'issue && op_p_source == SRC_TERM' stuck at 1 ...
          note: survivor 96 (control): .../eco1/src/rtl/hdc_solver.sv:316: 'op_p_source == SRC_REG' stuck at 1 ...
          note: survivor 102 (control): .../eco1/src/rtl/hdc_cordic.sv:135: u_cordic.finish inverted ...
  PASS  lvs          12 of 12 items passed, 3796 s
  PASS  rtl          7 of 7 items passed, 4187 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS taimen_hdc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The drc check noted that the kit's extra rules were not run (a release of
over 10,000 cells) and that density was not checked, as in runs 19 and 20.
Every figure lay within 2% of run 21's (the record check).

2 Mutants
=========

The mutation figures of the three runs are given in the table below. The
draw is the same in all three; only the verdict on mutants 4 and 17 moves.

======  ============  ============  ===================  ==========================
Run     All           Control       Proved equivalent    Survivors over all modules
======  ============  ============  ===================  ==========================
23a     25 of 30      18 of 20      17; 101 in control   4, 8, 12, 18, 22
23b     25 of 30      18 of 20      17; 101 in control   4, 8, 12, 18, 22
23c     26 of 30      18 of 20      4, 17; 101           8, 12, 18, 22
======  ============  ============  ===================  ==========================

A mutant that a proof shows to change no output is replaced by the next one
drawn, which counts in its place; one whose proof is undecided counts as a
survivor. Mutant 4 (the normal-equation first_im load condition stuck at 1)
is equivalent (Taimen-HDC top-level test plan, section 6). The command file
that the check writes beside each proof bounds it at 20 s of processor time.
In runs 23a and 23b, where the mutants check ran beside the layout and
timing checks of the same run, the proof of mutant 4 reached that bound and
the mutant stayed a survivor. A run of the mutants check alone in the same
checkout, ``signoff run signoff/taimen_hdc_eco1.toml --only mutants --out
build/signoff/mut_alone`` (3 minutes), proved mutants 4 and 17 equivalent
and noted 86.7% (26 of 30) by the design's own bench alone. With four cores
(run 23c) fewer checks run beside the proofs, both were proved, mutant 31 (the
solver's update count, whose pipe_empty arm is never taken) replaced
mutant 4 and was caught by the cases run, and the bar of 26 was met exactly.

The same bound explains the earlier figure. In the ordinary sign-offs of
runs 21 and 22 the proof of mutant 4 was left undecided, and the check noted
83.3% (25 of 30) by the design's own bench alone. Runs 21 and 22 and the
first release notes of 1.1 took that 25 as the draw's figure; it is the
figure of a run in which the proof did not finish.

The release run of ECO 1 is therefore made with four cores, as in run 23c.
``make eco1-signoff ECO1_SIGNOFF_FLAGS="--release -j 4"`` passes the same
flags to the sign-off command and adds the ECO's own checks; it has not been
run in that form.

Mutants 12, 18 and 22 change nothing at the ports and are caught only by
the internal bench, which a release does not count (test plan, section 6).
Mutant 8 is proved out of reach by ``make check-solver-count``. The bar is
met with no margin, so any change of the RTL, which draws again, can fall
below it without a weaker bench.
