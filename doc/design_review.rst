========================
Taimen-HDC design review
========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R12 come from that review, D1 to D5 from a second reading of the plan, and
C1 from a reading of the RTL behind the mutants that the bench did not
catch, and E1 from a gate-level simulation of release 1.0 from an unknown
start. E1 is fixed in release 1.1 by ECO 1. G1 to G8 come from a review of
the shared Goertzel bank of release 2.0 (specification, section 6.3), made
against the requirements and the plan only. The stale CORDIC result of G6 was
found later, in the release 7.0 RTL, by a sweep of aborts over the
measurement, and is fixed in release 8.0. The shared bank replaces R6's fix: one
multiply-add serves two lanes at ``ORDER`` = 3, and the clock-stop run
measured 38,975 sample cycles. H1 to H7 come from a review of the
``ORDER`` = 4 plan of release 3.0, made against the requirements and the
plan only. None of them changes the RTL or the flow, and their fixes are in
the specification and the interface document. H8 records why release 3.0
is built at ``ORDER`` = 4. J1 to J5 come from a review of the clock gates
of release 4.0 (specification, section 9.4), made against the requirements
and the plan only. J2 and J4 changed the RTL and the flow, and the others
the specification. K1 to K5 come from a review of the
floorplan plan of release 5.0 (specification, section 13), made against the
requirements, the plan and the release 4.0 layout, with trial layouts of the
plan, and K6 from the first layout of that plan. K1, K2, K4 and K6 changed
the flow, and K3 and K5 the specification. L1 to L8 come from a review of
the spare-cell plan of release 6.0 (specification, section 13.6), made
against the requirements, the plan, the release 5.0 layout and the trial
layouts of runs 56 to 59. L1 to L5 changed the flow or the project's
checks, and L6 to L8 the specification.
The table below gives each failing case, the rule the design now follows and
the test or run that covers it. The covering column names what exercises the
case, not a result, and a case marked open is not yet settled by the design.

====  ========  ====================================  ========================================  ==================================
ID    Severity  Failing case                          Fix                                       Covered by
====  ========  ====================================  ========================================  ==================================
R1    Serious   For a pure tone the normal-equation   Each phase's system is solved directly    The model test of the solver
                columns are nearly parallel (x^3 and  by LDL^T with one refinement sweep.       against a floating-point solve at
                x^5 about 11 degrees apart).          Calibration stays iterative through its   ORDER 3 to 6, and the calibration
                Relaxation sweeps keep 73% of the     damped update.                            run against the reference cases of
                error after eight sweeps at ORDER 5                                             section 6.6 of the specification.
                and 98% at ORDER 6, and calibration
                stalls.

R2    Serious   smp_clk_valid falls after the last    smp_clk_valid low clears the sample run   The clock_stop run, iterations 4
                sample edge and rises before the      flag asynchronously through a             and 7, with smp_clk_valid low only
                next, so no sample-side synchronizer  reset-synchronizer cell, which clears     inside the gap.
                sees the stop. The writer resumes     the writer. Capture request and done are
                mid-capture and old and new words     four-phase (D4).
                are measured together.

R3    Serious   A stop is acknowledged while          The acknowledge needs the synchronized    The clock_stop run, iteration 1,
                calibration waits for capture-done,   writer busy low (D5). Sample stops and    where a stop request in the first
                with the writer still filling the     resets set sticky calibration flags       cycles of the capture must wait at
                capture macros, and a sample reset    asynchronously.                           least 400 cycles and a sample
                during the stop goes unseen.                                                    reset is applied while cal_clk is
                                                                                                stopped.

R4    Serious   After a register reset the store      A register reset clears the store to the  The resets run, whose load sweep
                holds a default set while the         identity set, which is loaded by itself   asserts reg_rst_n, smp_rst_n or
                evaluator keeps the old one, and a    after release. The evaluator drops a      all resets in every reg_clk cycle
                reset edge beside the copy edge       load during which it saw the              from one before a commit edge to
                loads a mixed set into the lanes.     register-reset flag, and flips five       14 after it.
                                                      edges after the copy (D3).

R5    Serious   A calibration reset just before the   Every control signal between cal_clk and  The commit_resets run, with
                register edge that takes a commit     reg_clk passes a receiving synchronizer,  cal_rst_n in every calibration
                loads part of the new set, and a      the data it qualifies is held by its      cycle and reg_rst_n in every
                register reset mid-solve changes the  handshake, MU_SHIFT and TONE_BIN are      second cycle around the commit.
                configuration that calibration        latched at the snapshot. The crossings
                reads.                                are listed in the specification.

R6    Serious   With every event aborting and one     Two multiply-adds per engine at every     The clock_stop run, whose FIGURE
                multiply-add per Goertzel engine,     ORDER. After capture only the             stop_run_cycles must stay below
                the clock-stop run takes about        sample-clock stop, the calibration reset  50,000.
                80,000 sample cycles against the      and the register reset (D2) abort. The
                50,000 limit.                         run puts every event that does not abort
                                                      into one full iteration, beside three
                                                      mid-solve and four mid-capture aborts.
                                                      At ORDER 5 the measured solver (4,200
                                                      cycles) would bring the run to about
                                                      52,000 sample cycles. At the delivered
                                                      ORDER 4 an iteration is 9,880 cycles.

R7    Serious   The Goertzel engines do not fit the   The engines are placed in the north       The flow run, with utilization by
                capture channels (90 to 104% full),   band. The channels hold only the capture  band after the first placement and
                while the north band is 28% full.     registers and hold delay cells, in        the congestion map at global
                                                      placement regions. The north band is      route.
                                                      then about 81% full at the estimate. The
                                                      first synthesis of the Goertzel bank
                                                      gave 83,136 cells against 38,000, which
                                                      overfills the north band at ORDER 5.
                                                      At the delivered ORDER 4 the logic
                                                      bands are 72 and 73% full when placed.

R8    Minor     SRAM figures misquoted. The read      6.9 ns is used. Every read bus is         The flow run, with the first
                access is up to 6.86 ns at the slow   registered beside its macro, and every    routed timing at the fast corner.
                corner, and write hold is about 1.0   write input has delay cells beside the
                ns slow and 0.4 ns fast.              macro.

R9    Minor     Latency counted as 2 ORDER + 1.       ORDER - 1 two-cycle steps and the two     The workload run (FIGURE
                                                      port registers give 2 ORDER cycles (10    latency_cycles) and the evaluator
                                                      at ORDER 5).                              run.

R10   Minor     8 ORDER (ORDER - 1) complex bins      Bins are written during the next pass,    The workload run (FIGURE
                pass one single-port macro, at least  those of the last pass after it.          iteration_cycles).
                160 cycles at ORDER 5, not budgeted.

R11   Minor     Unit cell counts did not add up to    Cells and flip-flops are given per unit   The flow run, with the first
                the total.                            and the band fill is derived from them.   synthesis report by unit.

R12   Minor     An even tone bin folds harmonics (m   A write of an even TONE_BIN leaves the    The axi run, which writes an even
                = 128 puts 3m on -m and 4m on DC).    bin unchanged and sets BIN_ERR.           bin.

D1    Serious   The sample clock stops during a       The cleared run flag clears the writer    The cases run, case 1, and the
                capture. The writer returns to idle   asynchronously, so busy falls and the     clock_stop run, iteration 7.
                only after a restart, so its busy     acknowledge can follow.
                stays high and the calibration-clock
                stop is never acknowledged.

D2    Serious   A register reset during a solve       A register reset aborts the iteration     The clock_stop run, iteration 2,
                zeroes the store while the solver     without a commit, and the store drops a   the commit_resets run, and the axi
                works from the old set, and the       commit computed against a set that was    run (software commit during an
                commit writes a mixed or wrong set.   replaced (sw_dirty).                      iteration gives CAL_DROP).

D3    Serious   Reset and stop flags asserted         Every flag passes an hdc_sync_bit in the  The cases run, case 3
                asynchronously straight into the      observing domain before logic reads it.   (smp_clk_valid falling 0.5 ns
                state registers that read them, so    The wait before the bank flip is five     before the commit boundary), and
                an assertion near a clock edge gives  edges instead of three, because the flag  the resets run.
                an illegal state.                     now reaches the load state machine up to
                                                      three edges after the copy, four with
                                                      one cycle of metastability.

D4    Serious   After a calibration reset the done    Capture request and done are four-phase.  The cases run, case 4 (calibration
                of a stale capture can be taken for   The writer aborts when the request        reset 250 cycles into an
                a new request.                        falls, and a new request is raised only   iteration).
                                                      with the synchronized writer busy low.
                                                      Those synchronizers have no reset.

D5    Serious   The stop acknowledge can rise just    The acknowledge needs cap_req low and     The cases run, case 5
                after a capture request was sent,     the synchronized writer busy and done     (cal_stop_req in each cycle after
                while the writer starts filling the   low, at a step boundary.                  a calibration reset release,
                macros.                                                                         across the capture request).

C1    Minor     A Goertzel slot selected the input    The slot's last recurrence is its         The calibration and workload runs,
                of its last recurrence by its own     default input, and only the others are    unchanged, and the equivalence
                select bit and gave 0 in a cycle      selected. Synthesis then drops two        proof of the routed netlist
                with no select. The sum of such a     select flip-flops in each of the two      against the RTL.
                cycle is never used, because every    pipeline stages of every engine, 32 in
                pass clears the states at its first   all, with their gates.
                step and bins come only from
                selected recurrences. The select
                flip-flops and gates of the last
                recurrence served no function, at
                every ORDER.
E1    Minor     From an all-unknown start the 1.0     ECO 1 resets the accumulator's sign bit   ``make four-state-netlist`` on the
                netlist lost its solver state in the  (``accumulator_sign``) on the solver's    routed ECO netlist, which fails on
                first solve (four-state simulator,    own reset. This one register was the      the 1.0 netlist
                clock_stop, 28,865 ns), and reg_irq   first unknown read into the solver        (``four-state-netlist-bad``), and
                went unknown at 28,950 ns. The        state, and with it reset the netlist      ``make accumulator-start``, which
                accumulator, which has no reset, is   passes clock_stop, calibration and        shows the traces unchanged by the
                written only at the end of a solve's  resets from an unknown start. A reset     accumulator's start value.
                first operation. That operation adds  on all 1,440 solver registers without
                a zero addend with the accumulator's  one would load the solver's reset tree
                sign, and synthesis built the         about 27 times over. The ECO moves one
                conditional subtract as XOR gates on  RESET_B pin from the constant tree to
                the addend (sg13g2_xor2_1 on          the nearest leaf of that reset tree,
                align_small and align_subtract), so   with no cell added or moved.
                every sum bit and then the pivot of
                phase 0 went unknown. The value
                cannot matter, since the addend is
                forced to 0 whenever the accumulator
                is not being added, and runs that
                differ only in its start value give
                identical traces.

G1    Serious   At ORDER = 6 the clock-stop run       None in release 2.0, which is built at    Open. The clock_stop run on a copy
                takes 65,030 sample cycles against    ORDER = 3. ORDER = 6 stays open until     of the RTL at ORDER = 6 (run 25).
                50,000. The bank is unchanged there,  the solver (6,000 cycles) and the
                and the release 1.1 RTL built at      measurement (7,816) are shortened. A
                ORDER = 6 takes the same 65,030, so   third slot per lane would save 2,570
                the miss predates the shared bank.    cycles a measurement, not enough alone.

G2    Minor     The cycle budget still held release   The budget in section 7 of the            The workload run's
                1.1's measurement at ORDER = 3 and 4  specification holds the new measurements  iteration_cycles at ORDER 3 to 6
                (2,111 and 3,154), so a check built   and the measured iteration at every       (run 25).
                from it would reject the measured     ORDER.
                8,492-cycle iteration.

G3    Serious   The outline and the 61.8% starting    The outline is derived again from the     The utilization and floorplan
                utilization rest on the release 1.1   release 2.0 synthesis with scan flip-     checks on the new layout.
                netlist. With 46,225 fewer bank       flops (specification, section 13.1).
                cells the old outline would start at
                about 54%, against the 62% of the
                requirements.

G4    Minor     A stop requested early in CAPTURE     The specification gives the worst case    The clock_stop run, whose stop
                cannot be taken at the end of         as CAPTURE with MEASURE. The design is    request in the first cycles of a
                CAPTURE_END, where the synchronized   unchanged.                                capture waits for it.
                cap_done is still 1, so it waits
                through MEASURE as well, up to 6,789
                cycles at ORDER = 3, longer than the
                one step that the specification
                gave.

G5    Minor     The pass counter ranges were not      The ranges are given in section 6.3.2.    The measurement unit testbench at
                given. At ORDER = 6 the last bin is   The step counter has 10 bits and the      ORDER = 6, which compares every
                added in step 516, and a counter      phase counter 3.                          bin with the model.
                that ended at 515 would lose it. The
                phase now reaches 5 and needs 3
                bits.

G6    Serious   A CORDIC start and an abort in one    Abort takes priority and no CORDIC start  The measure_abort unit testbench,
                cycle, or an abort during a           is issued in an abort cycle. The abort    which aborts in every cycle of
                rotation. The rotation stands behind  reaches the CORDIC while its gate is      every rotation at ORDER = 3, 4 and
                the closed gate and finishes at the   open and ends the rotation with busy and  5 and compares the next
                first edge of the next MEASURE,       done low, and it clears the capture and   measurement with the model (test
                where its done answers the bank's     term read-pending flags. The CORDIC       plan, section 9.3).
                first start, so harmonic 2 is         takes its angle and quadrant at start,
                measured with the cut rotation's COS  and its busy is not part of the stop
                and the next commit is wrong.         handshake. Written in sections 6.2,
                                                      6.3.3 and 9.4.

G7    Minor     The entry cycle of a recurrence,      The entry cycle is (n + 1) C + w for      Documentation only.
                written as (n + 1) C + w - s C, put   every slot.
                both slots in the same cycles and
                used p4 before it was formed.

G8    Minor     Placeholders in the option table,     Corrected in sections 1 and 6.3.          Documentation only.
                eight engines listed where ORDER = 3
                has four, undefined terms and wrong
                cross references.

H1    Minor     Section 6.5 could be read with the    None in the design, whose timing is       The solver unit testbench, bit for
                stages counted from the issue cycle.  correct. Section 6.5 now says that an     bit against the model at ORDER 3
                An operation issued five cycles       operation enters F0 at the edge after it  to 6, and the exact first commits
                after its writer would then read its  issues, reads in F3 and writes at the     of the bench (bin175,
                operand while the writer still        end of A3, the ninth stage. A writer      large_start).
                normalizes, so waiting while a        issued in cycle 0 is in F0 to M1 in
                writer is in the first five stages    cycles 1 to 5, so a dependent operation
                would read a stale value.             issues in cycle 6 at the earliest and
                                                      reads in cycle 10, after the write at
                                                      the end of cycle 9.

H2    Minor     Section 9.1 said that the reg tree's  Section 9.1 gives the measured arrivals.  Sign-off slack (run 36) and
                root delay cell ends it within the    The flow is unchanged, because a larger   ``make phase-tolerance`` (run 35).
                spread of the cal tree. On run 35     root delay cell took scan_clk, balanced
                the cal sinks are at 1.960 to 2.190   to the reg tree, to 2.93 ns against the
                ns and the reg sinks at 1.585 to      2.7 ns limit on the release 2.0 layout.
                1.638 ns at slow, so the reg tree is  The paths between cal_clk and reg_clk
                0.32 to 0.61 ns early. Release 2.0    are timed as synchronous with propagated
                was early as well (cal 1.758 to       clocks at every corner in both modes,
                2.025 ns, reg 1.483 to 1.518 ns).     and hold repair covers the early reg
                                                      tree.

H3    Minor     Section 8 planned delay cells only    Hold repair puts delay cells on every     Sign-off hold at every corner (run
                at write-port inputs. The capture     macro input that needs them, on both      36), and the floorplan and
                read inputs (B_ADDR, B_MEN, B_REN)    ports, and the flow gathers them into     routed-layout checks.
                come from the reader on the gated     the channel of their macro. Section 8
                clock that drives B_CLK and can miss  says so.
                the macro's hold time of about 1.0
                ns at slow.

H4    Minor     The 432-bit store bus and load_req    The functional constraints bound every    Sign-off slack and constrained
                cross from reg_clk to smp_clk with    path between smp_clk and the other two    checks (run 36).
                no delay bound in the plan, so the    clocks to 8.0 ns with clock latency
                assumption of section 4.2 that the    ignored and drop hold on them, which
                bus has settled 36 ns before the      holds the store bus well inside 36 ns.
                copy edge is not checked.             Sections 4.2 and 9.2 state this.

H5    Minor     The interface gave no port latency,   The interface gives the latency by        The bench's evaluator model check
                and release 3.0 changes it to         formula and at ORDER 4, and says that it  (exactly 2 ORDER cycles, ORDER
                2 ORDER = 8 cycles (output register   changed from release 2.0, as the          read from the ID register), FIGURE
                at E + 7), from 6 in release 2.0.     integration notes already do.             latency_cycles (run 36) and
                The limit is 2 ORDER + 2 = 10.                                                  ``make check-latency`` (run 35).

H6    Minor     Figures stayed at the ORDER 5 base,   Each figure was checked against the       Documentation, and the clock_stop
                some of them wrong. The reapply       specification's own formulas and the      run's reapply_cycles (run 36).
                table adds to 2 ORDER + 25 in the     wrong ones corrected. The reapply table
                worst case, 37 to 39 cycles at        is given by formula, and 8 edges at
                ORDER 6 (not 37) and 33 to 35 at      ORDER 6 stay within the 16-edge reload
                ORDER 4. The last coefficient read    bound. The specification keeps ORDER 5
                is 2 (ORDER - 2) edges after entry,   as its base with the ORDER 4 values
                8 at ORDER 6, not at most seven. The  beside, and section 1 states the rule.
                capture margin is 114 cycles at       The interface gives ORDER figures by
                ORDER 4, not about 117. The store     formula with the ORDER 4 value.
                bus has 432 bits and T = 9 at
                ORDER 4.

H7    Minor     Section 1 gave ORDER as legal from 3  Section 1 says once that the RTL          Documentation, and finding G1.
                to 6 and then said that ORDER 6 is    supports 3 to 6 and that ORDER 6 misses
                not legal, and the interface gave 3   the clock-stop limit (65,030 sample
                to 6 for the ID.ORDER field.          cycles against 50,000, G1), so builds
                                                      are legal at 3 to 5. ID.ORDER gives 3 to
                                                      5. No elaboration check was added,
                                                      because the RTL of release 3.0 is
                                                      release 2.0's with only the default
                                                      ORDER changed.

H8    Minor     Release 2.0 was built at ORDER 3,     Release 3.0 builds the block at ORDER 4,  The sign-off size check (119,484
                83,710 cells at synthesis, 27% under  the legal value nearest the planned size  cells at synthesis, run 36) and
                the planned 115,000, while ORDER 4    (119,484 cells at synthesis, 4% over),    the workload run's FIGURE order,
                gave 121,391 cells in run 25, 6%      with a new outline and floorplan          read from the ID register (4).
                over. The requirements set the order  (specification, sections 1 and 13).
                from the size, so ORDER 3 was not     ORDER 5 (174,093 cells) is further from
                the value nearest the planned size.   the planned size.
J1    Minor     Section 9.4 said that a group gate    Each register keeps its own select below  The axi run (single shadow words
                replaces the load enable of its       the gate, and the gate opens in every     written and read back), the
                registers. In the shadow, the solver  cycle in which any register of its group  calibration reference cases and
                register file, the staging bank, the  loads. The table of section 9.4 names     the equivalence proof of the
                bins and the normal-equation          the selects kept. The RTL was written     netlist against the RTL.
                datapath the registers load at        that way.
                different edges, so a gate as the
                only enable would write one AXI word
                into all 24 shadow words.

J2    Minor     The operand gate of each Goertzel     The eight operand gates were removed      The gate count of the internal top
                engine is open in nearly every cycle  (measured at 61.2 against 62.2 MHz of     (52 group gates) and the power
                of a pass (6,144 of 6,238 cycles of   the unit clock in run 40). The operand    check of the workload run.
                a measurement at ORDER 4), because    registers take the unit clock with their
                one of its registers loads in every   load enables, as in release 3.0.
                cycle.

J3    Minor     Section 4.2 said that synthesis       Sections 1, 4.2 and 9.1 name the          Documentation, and the binding
                turns the bank load enable into a     explicit bank gates and state that only   check of the internal top.
                clock gate, sections 1 and 9.1 said   the five calibration units have unit
                that every unit has its own gate,     gates and that every gate is driven from
                and the table of section 9.4 gave     its domain root. The table is labelled
                ORDER 4 widths without saying so.     ORDER 4 with its widths in N and W.

J4    Minor     The channels may hold only the write  Each word gate joins its macro's channel  The floorplan check and the clock-
                and read registers and hold cells of  region (flow/floorplan.tcl), and section  tree check with the macro clock
                their macro, so the 14 word gates     13.3 lists it among the channel           pins included (run 42).
                were left out of them and placed up   contents.
                to 1,250 um from their registers
                (run 40).

J5    Minor     The macro clock pins are not gated    Not gated. The nine macros took 0.61 mW   The power check of the workload
                while their ports are idle (capture   together in the workload run of release   run.
                port A outside CAPTURE, bins in       3.0, clock pins included (run 36).
                SOLVE, terms in MEASURE), against     Section 8.2 gives this reason.
                clock gating throughout.

K1    Serious   The plan shares the rows between the  The bands are held by fences in the       The route-stage global route and
                south and north bands by their scan-  first global placement (K2). With them    the band use of run 52 (71.9%
                stage logic (70.3% and 71.5%), but    the route-stage global route had no       south, 74.0% north at placement),
                placement repair adds about 4% in     overflow (run 52). Two rows more for the  and the floorplan check.
                the north band and 1% in the south.   north band, which the review proposed,
                In a trial with the band move of      were laid out in run 49 and left the cal
                release 4.0 they placed at 72.1% and  tree at 2.493 ns and the flow's cal_clk
                74.4%, and the route-stage global     setup at -0.098 ns, so the split of the
                route left one gcell edge over (22    plan is kept.
                routes on 21 Metal3 tracks at x
                1,310 um, y 1,418 um), so the flow
                stopped before detailed routing.

K2    Minor     The plan proposed fences in place of  Both bands are fenced in a first global   Run 52, with the fence counts in
                the band move. The placer closes a    placement that is not timing-driven,      the placement log, and the
                fence to every cell outside its       with every movable cell in one of them.   floorplan check.
                group, whatever its type, and the     The fences are then removed and timing-
                buffers of timing-driven placement,   driven placement goes on from there
                repair and the trees belong to no     (specification, section 13.2).
                group. With both bands fenced,
                global placement found no free rows
                for them and stopped (trials of the
                review and run 47), and with one
                band fenced the other overflowed or
                lost 1.8 ns of cal_clk setup.

K3    Minor     The plan quoted the route counts at   Section 13.3.1 gives the counts of        runs/channel_routes.py on the
                the channel tops from run 35, on the  release 4.0 and run 52 at the new         route guides of run 52.
                release 3.0 netlist. The gated        channel widths. The busiest channel is
                netlist crosses more at some          at 40.6% at placement and 38.2% at
                channels (261 at routing in channel   routing.
                3_4).

K4    Minor     One strap offset serves both layers.  Separate offsets, 22.14 um across and     The power grid check of the pdn
                At 21.04 um the TopMetal1 straps lie  7.56 um up, give 74 TopMetal1 straps and  stage and the sign-off grid and IR
                21.04 um from one core edge and       47 TopMetal2 straps, each set symmetric   checks (run 53).
                23.24 um from the other, and the      in the core.
                TopMetal2 supply pins number 46,
                31.88 um short of the top core edge.

K5    Minor     Two pin figures of the plan were off  Section 13.4 gives the placed positions.  The floorplan check (pin sides and
                the grid. The sample clock pins lie                                             order).
                at x 1,401.12, 1,412.16 and 1,423.20
                um, and the register group starts
                44.10 um below the die top.

K6    Minor     With the capture row at y 342 um two  The row is at y 341.96 um, 0.08 um above  The routed-layout check and the
                pins of capture macro 0, B_ADDR[2]    a 0.42 um track as at y 347 um in         sign-off routing and DRC checks
                and B_BIST_ADDR[3], 0.51 um apart,    release 4.0, where every pin was          (runs 52 and 53).
                left a Metal2 spacing fault that      reached.
                detailed routing did not clear, and
                352 nets broke an antenna rule after
                it (run 47). The review's trial met
                the same at macro 2.

L1    Serious   The spare flip-flops are              Spare flip-flops, named                   ``make check-floorplan`` on run 59
                sg13g2_dfrbpq_1, a master that the    ``spare_*_flop_*``, are counted apart,    (pass), and the plain flip-flop and
                floorplan check takes for a flop not  and each cluster must hold one of each    the cluster without its reg
                yet swapped for scan. On the trial    domain. Any other plain flip-flop fails   flip-flop of ``make
                layout it failed with "267 plain      as before.                                check-floorplan-bad`` (both
                flip-flops in all".                                                             refused).

L2    Serious   Each tie cell of a cluster and its    Tie nets are named ``spare_*_low_<n>``.   ``make spare-list-bad``, whose
                net had the same name (445 pairs in   ``flow/spare_list.py`` refuses a layout   planted net named like a cell is
                runs 56 to 58). Yosys, Verilator and  in which a net is named like a cell.      refused, and the sign-off netlist,
                Icarus refuse such a netlist, and                                               structure and gate-level checks.
                the sign-off reads its netlist with
                Yosys for most of its checks.

L3    Serious   The hand-off read-back fails on any   Clock pins whose net a tie cell drives    ``make handoff-readback`` on the
                register pin without a clock, and     are noted and left out. Any other pin     release layout (pass), and the
                the 267 spare clock pins are tied     without a clock still fails.              planted SDC of ``make
                low.                                                                            handoff-readback-bad`` that stops
                                                                                                reg_clk at its root mux (refused).

L4    Serious   Run 57 ended routing with one Metal2  The nets named in the router's report     The routed-layout check and the
                spacing fault between two pins of     are drawn again, first, for up to three   sign-off routing and antenna
                capture macro 3 (B_BIST_ADDR[6] and   rounds. Run 58 closed in one round at     checks (runs 58 and 59).
                B_ADDR[7], 0.5 um apart) and 22       the route stage and two at the ECO.
                antenna nets, since the router
                cures antennas only on a clean
                route.

L5    Minor     A cluster stood in the mouth of       No cluster stands over the gap between    The route-stage global route of
                channel 2_3 (r2c06, x 1,126 to 1,169  two capture macros within 100 um of       runs 57 to 59 (no overflow).
                um, y 1,149 to 1,164 um), and the     their halos (specification, section
                route-stage global route of run 56    13.6).
                ended one Metal3 track over beside
                it.

L6    Minor     The plan's distances (160.4 and       The specification gives the distances     ``make spare-list`` in ``make
                175.2 um) leave out the moves and     measured on the final layout by band      handoff``, which fails beyond 190
                the cells' extent. Measured on the    (175.7, 488.0 and 182.2 um in run 59),    um in the bands and 500 um in the
                trial, registers lay up to 184.6 um   and the moves along and across the rows   channels.
                from a cluster, and the text had the  as the flow makes them.
                moves along and across the rows
                swapped.

L7    Minor     The plan's fix procedure fails: the   A metal-only change clears the mark on    The trial of a metal-only change
                layout tool refuses to disconnect a   the cells and nets that it uses first     (run records, the spare trial).
                pin of a do-not-touch cell            (specification, section 13.6).
                (ODB-0370).

L8    Minor     The starting utilization of 61.94%    The specification gives both: 61.94% at   ``make check-utilization``.
                is measured before the spares         the scan stage as defined at release
                exist. With them the layout starts    5.0, and 62.44% with the spares, with
                at 62.44%, and places and routes at   the placed and routed figures of the
                higher figures than section 13.1      spare layout.
                gave.
====  ========  ====================================  ========================================  ==================================

2 Results
=========

The results below were taken at the commit that added this section, with
the RTL at ``ORDER`` = 3. Every bench run passed in the sign-off's bench
check, so every case that a bench run covers passed there, D1 to D5
included. The figures that decide R6, R7, R9 and R10 are given in the table
below.

==========  ======================================  ====================  ===============
Finding     Figure                                  Measured              Limit
==========  ======================================  ====================  ===============
R1          solver against floating point           0.499 LSB worst       0.75 LSB
R1          calibration after two iterations        within 14 LSB         58 LSB
R6          FIGURE stop_run_cycles                  18,396                50,000
R7          band use south / capture / north        69.8 / 14.9 / 70.2%   80%
R7          global-route overflow, run 05           133 edges             none
R7          global-route overflow, run 13           2 edges, 1 track      none
R8          routed hold at fast, run 13 (flow)      +0.076 ns             0
R8          routed hold at fast, run 06 (sign-off)  -0.043 ns             0
R8          routed hold, run 16 (sign-off)          met at every corner   0
R9          FIGURE latency_cycles                   6                     8
R10         FIGURE iteration_cycles                 4,376                 18,000
==========  ======================================  ====================  ===============

R7 was settled by keeping the channel mouths and edge corridors free of
cells (run 08), after which run 13 routed with no router violation. R8
was open while run 06 missed hold by 0.043 ns at the bins macro, and is
settled by run 16, whose sign-off slack check passed in both modes at every
corner.

The figures of findings H2 to H6 and of the power grid (section 3) were
taken on the release 3.0 layout at ``ORDER`` = 4 and are given in the table
below. The tree arrivals, the phase tolerance and the register stages come
from the project's own checks in run 35, and the rest from the recorded
sign-off in run 36 (Taimen-HDC run records, runs 35 and 36). H1 and H7 have
no figure.

==========  ======================================  ====================  ===============
Finding     Figure                                  Measured              Limit
==========  ======================================  ====================  ===============
H2          reg sinks ahead of cal sinks, slow      0.32 to 0.61 ns       none set
H2          reg_clk phase tolerance, fast, late     0.438 ns              none set
H2          reg_clk phase tolerance, fast, early    0.163 ns              none set
H2, H4      sign-off slack, both modes              36 of 36 items        every item
H3          worst hold, fast                        +0.051 ns             0
H5          FIGURE latency_cycles                   8                     10
H5          ``make check-latency``, stages          8 in every lane       10
H6          FIGURE reapply_cycles                   21                    64
Power grid  static IR drop, VDD / VSS               0.134 / 0.127%        3%
==========  ======================================  ====================  ===============

No limit is set for the phase of reg_clk at its pin or for the offset
between the reg and cal trees inside the block. The tolerance is what the
layout leaves, and the integration notes (section 4.3) pass it to the chip.

3 Noted without a failing case
==============================

The cal_clk tree from the middle of the west edge was estimated at 2.3 to
2.8 ns of insertion delay against the 2.7 ns limit. The project's clock-tree
check measured 2.435 ns from the cal_clk pin at slow_1p08V_125C on run 16,
with the SRAM clock pins included, so the limit is met without the planned
wide Metal5 trunk.

The review of the ``ORDER`` = 4 plan noted that the plan derives no power
grid, neither the strap widths and pitches nor an IR-drop estimate nor the
share of the 3% limit between the block and the chip. The specification,
section 13.5, now gives the grid as the flow builds it and the static drop
of the release layout, which is given in section 2. The share left for the
chip is given in the integration notes, section 3.3.

The review of the release 5.0 floorplan plan recomputed the following and
found no fault. The channels are 93.35 to 93.83 um wide between the halos,
and 163.91 um for channel 3_4. The edge corridors carried 2 to 32 routes in
its trial layout. The south lane groups keep 11.04 um pitch with 54.90 um
between groups, and the sample clock pins lie 16.3 um and 16.8 um from the
nearest lane pins. The scan clock feed runs 931 um to the reg root mux and
2,147 um to the smp root mux. In its trial the trees stayed under 2.7 ns
(cal 2.485 ns, scan 2.563 ns), and the worst hold at an SRAM input was
+0.103 ns by the flow's timer. The strap widths and pitches are unchanged,
so the static drop was not expected to move from its 0.14% of release 4.0.

The review of the spare-cell plan recomputed the following and found no
fault. Four clusters to a lane slice add 1,110 um\ :sup:`2`, 1.09 points,
which takes the placed slices of release 5.0 from 71.2 to 72.8% to at most
73.9% (lane 4), and the trial placed them at 71.8 to 73.2%. No cluster
reaches the capture writer's rows or a channel mouth after the moves. The
trees keep 3,792, 8,696 and 1,010 sinks, since the spare clock pins are
tied. The sign-off's structure check judges constant outputs and unread
inputs at the ports only, and its equivalence checks list the spare
registers without a partner and do not fail on them. The tie nets carry 7,
2, 7, 7 and 5 loads against the fanout limit of 8. In a four-state
simulation the spare flip-flop's Q is 0 and the spare NAND's output 1 from
the first step.
