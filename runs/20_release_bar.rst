======================================================
Run 20: release bars on the 1.0 layout (``--release``)
======================================================

1 Run
=====

The sign-off command ran with its release bars on the final layout of
release 1.0::

  signoff run signoff/taimen_hdc.toml --release --out build/signoff/release10

The layout was rebuilt with ``make eco gds`` in a checkout of ``c999e5d``,
whose RTL, constraints and flow are those of ``4fba3df``. Its DEF is byte
for byte that of runs 18 and 19 (sha256 ``278783c3...``). The run took 45
minutes on this machine. At a release nothing may be open, the mutants bar
counts only the nine runs of the design's own bench at the ports, and the
kit's extra DRC rules are left out above 10,000 cells. The command ended::

  PASS  mutants      2 of 2 items passed, 351 s
          note: survivor 8 (all): rtl/hdc_solver.sv:602: u_solver.divide_count[2] stuck at 0 ...
          note: survivor 12 (all): rtl/hdc_clock_gate.sv:12: u_cal_ctrl.enable_normal stuck at 1 ...
          note: survivor 18 (all): rtl/hdc_sram_1p_256x48.sv:24: u_normal_eq.u_bins_mem.clk inverted ...
          note: survivor 22 (all): rtl/hdc_solver.sv:366: 'issue && op_p_source == SRC_TERM' stuck at 1 ...
          note: survivor 96 (control): rtl/hdc_solver.sv:316: 'op_p_source == SRC_REG' stuck at 1 ...
          note: survivor 102 (control): rtl/hdc_cordic.sv:135: u_cordic.finish inverted ...
  PASS  drc          ...
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS taimen_hdc: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Results
=========

Every check passed, and every figure equals that of runs 18 and 19. The
mutation figures at the release bars are given in the table below.

=========  ============  ============  =====  ========================
Draw       Caught        Share         Bar    Survivors
=========  ============  ============  =====  ========================
all        26 of 30      86.7%         26     8, 12, 18, 22
control    18 of 20      90.0%         14     96, 102
=========  ============  ============  =====  ========================

The ports-only figure meets its bar exactly. Mutants 12, 18 and 22 change
nothing at the ports (Taimen-HDC top-level test plan, section 6) and are
caught only by the internal bench, which the release bar does not count.
Mutant 8 is proved out of reach by ``make check-solver-count``. Any change
of the RTL draws the mutants again, so a later release can fall below the
bar without a weaker bench.

The kit's extra DRC rules and the density rules were not run, as in run 19.
