=============
Design review
=============

The plan was read against the requirements from three sides: normal operation,
limits and errors (including resets and mode changes), and the budgets for area,
pins, timing, clocks and power. Only faults that a worked case could show are
listed, and each row gives the fix that the *Alkalurops-LME specification* now
carries, or says that the fault is still open. Rows C1 to C4 are architecture
changes made after the plan, each entered with the case that called for it.

The last column names the test or run that covers each row, and the run records
keep the results. Bench runs are the testbench's +test= runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Lane 5 measures A with a limit of 2. Thirty cycles after A's copy grant, B
       is started with a dwell of 1,024 and four sweeps. The walk of A takes its
       limit from B's configuration (128), so A's eye is reported far too wide.
     - serious
     - A START latches a descriptor with a tag. The walk uses only that
       descriptor, and the notice names the tag (now held at the top, see C1).
     - +test=descriptor
   * - R2
     - Lanes 0, 4 and 8 finish together, and 0 and 4 take both buffers. With the
       walk after the copy, lane 8's results are ready about 1,796 cycles after
       its last point, over the required 1,500.
     - serious
     - The tracer walks a buffer while it fills, so the buffer frees about 10
       cycles after the copy's last word.
     - +test=latency: 989 cycles with both buffers taken, and 1,405 cycles in
       the corner case of a short measurement behind its own copy (signoff
       --only design,bench,coverage,mutants on both levels)
   * - R3
     - The stall-free minimum dwell was given as 64 valid words, which take about
       68 cycles at 16 valid in 17. The requirement counts 64 cycles.
     - minor
     - The bound is 512/D core cycles. At D = 16 that is 32 cycles, or 30 valid
       words at the nominal rate. At D = 16 the margin handshake alone makes a
       point longer than this, so the stall cannot be reached with the
       specified clocks.
     - +test=workload (dwell of 30 words during copies, prints
       min_dwell_stall_cycles)
   * - R4
     - A dwell of 32,768 words, 16 sweeps, m = 1 and e = 8 give a limit of
       65,536. A saturated count of 65,535 is not above it, so a closed eye reads
       as fully open.
     - serious
     - A START whose limit would be 65,535 or more is refused LIMIT.
     - +test=starts, +test=saturate
   * - R5
     - An idle sequencer is clock gated. Reset clears the ungated running flag
       first, the gate stays closed, and the sequencer keeps its power-up state,
       so a later start can hang.
     - serious
     - Each clock gate enable is ORed with the synchronised reset, and the
       gate's edges are counted in the minimum reset length.
     - +test=core_reset, +test=reset_min, four-state reset simulation
   * - R6
     - core_rst_n falls just after an edge with cfg_valid and cfg_ready high. The
       controller counts its next word as taken, but the receiver is in reset and
       drops it.
     - minor
     - Each ready, request and valid output of a handshake is ANDed with the
       synchronised reset, which falls at once.
     - +test=core_reset, +test=reset_min
   * - R7
     - A core reset right after a request clears the codes while the request is
       still in the phy_clk synchroniser. The PHY is sent zeros or a mix.
     - minor
     - The core-side code registers have no reset and load only while request and
       completion are low (extended by R14).
     - +test=core_reset
   * - R8
     - A single word 0x0000_0000 with cfg_last divides to a zero remainder from a
       zero preset, and opcode 0 would run.
     - minor
     - The CRC register is preset to 0xFFFF and opcode 0 is malformed.
     - +test=packets
   * - R9
     - The bank read-modify-write path keeps about 609 ps after uncertainty, SRAM
       clock to output and setup, and its logic and wire take about 424 ps. About
       five hold buffers on wd_in for the SRAM's 50 ps hold would cost about 150
       ps and leave about 35 ps (estimates, typical-only SRAM models).
     - serious
     - The bank clock pins run about 40 ps early, remaining hold delay goes on
       the select and clear nets at their registers and never on the merge to
       wd_in nets, and each bank pair keeps a channel of at least 8 um of rows.
     - routed lme_quad with hold repair off the merge nets, release run of
       02184a4: the bank path keeps +11.3 ps of setup at SS after sign-off
       extraction, the quad's worst path, with hold +9.4 ps at FF (run record
       A clock leaf routed as a chain, split by the ECO, and the clean build
       of 02184a4); the
       SRAM clock pins led their registers by 40.8 to 43.3 ps at SS in the
       clean build of a3ccae8, the last run that measured them (run record
       Trunk on its own layers, and the clean build)
   * - R10
     - The SRAMs draw 73.5 mW over about 0.1 mm2. With one feed point per bump at
       50 um they take about 1.27% of the top's 1.5% IR share and leave 0.23%
       for the logic (estimate).
     - serious
     - Each bump is a pad-wide set of feed points on M9, which brings the SRAMs to
       about 1.0% (estimate), and the M8 and M9 mesh is made as dense as needed.
       The split stays 1.0% per quad and 1.5% at the top.
     - ir check at each level, release run of 02184a4: lme_quad 0.67% on
       VDD and 0.87% on VSS against its 1.0% share, lme_top 1.28% on VDD and
       1.09% on VSS against its 1.5% share, with bumps on every site of the
       die (run record A clock leaf routed as a chain, split by the ECO, and
       the clean build of 02184a4)
   * - R11
     - Turning the top macros rested on wrong aspect figures. With 12 um side
       channels the block is 191 um wide and upright macros give 1:2.86, and
       turned macros would put their M4 pins on a horizontal edge.
     - minor
     - The top macros stand upright in a strip about 90 um tall.
     - floorplan check in CI
   * - R12
     - At D = 16 a quad holds about 4,450 flops, over the 4,200 that seven chains
       of 600 can take. The fix first chose eight core chains, but the first
       synthesis gave 4,841 core_clk flops, over the 4,800 that eight hold.
     - minor
     - Nine core_clk chains of about 538 flops and one phy_clk chain of 80 per
       quad. With ten top chains (R20), lme_top has 50 scan ports each way.
     - scan check in CI and scan shift simulation
   * - R13
     - The port table put the quad's core_clk on the west edge, while the
       floorplan and clock tree bring it in at the middle of the south edge.
     - minor
     - The port table was corrected.
     - floorplan check in CI
   * - R14
     - A request for codes A is open and not yet acknowledged when core_rst_n
       pulses alone. Request and completion are then both low, so a new start
       loads codes B under the live mrg_req. The PHY's late acknowledge of A
       completes B, and the counts at A are stored as point B.
     - serious
     - The PHY side returns a busy level, high until mrg_req and mrg_ack are both
       low, which reads busy during a core reset. Codes load and a request rises
       only when it reads idle.
     - +test=core_reset
   * - R15
     - With round-robin grants, lanes 0 and 4 hold both buffers from cycles 0 and
       1. Lane 3 asks at cycle 10 with no other request waiting, lanes 8 and 12 at
       cycle 20, and the search from lane 5 gives both freed buffers to 8 and 12.
       Lane 3's results come up to about 1,670 cycles after its last point, and
       each further round adds about 520.
     - serious
     - Grants go in order of request age, passing over a lane whose quad is
       copying. A lane then waits for at most one buffer occupancy, about 1,260
       cycles in all at D = 16 against a budget of 1,380.
     - +test=latency
   * - R16
     - The next START is allowed once the copy is granted. If it lands in the
       cycle after the grant, it rewrites the lane's only descriptor while the
       copy engine still waits for bank 0, and measurement 1's map is walked with
       measurement 2's tag and a limit ten times too low.
     - serious
     - The walk descriptor no longer travels with the copy (C1), and a START is
       refused BUSY until the top sees the lane IDLE after the grant.
     - +test=descriptor
   * - R17
     - A lane set for 10 sweeps is stopped after 3, and STOP was not defined. If
       it only halts the sequencer, the next start adds to the old counts. If it
       ends the measurement, the walk applies a 10-sweep limit to 3 sweeps of
       counts. Both report a wrong eye without an error.
     - serious
     - STOP lets an open handshake finish, discards the queued updates, gives no
       result, and zeroes the lane's map in its own slots before the lane is IDLE
       again. CLEAR is defined for any IDLE lane.
     - +test=starts
   * - R18
     - A window has 16 phase steps, and one row passes at steps 5 to 15. Steps 16
       to 31 were never measured and hold zeros from the last copy, so they
       pass, and the run becomes 5 to 31 (width 27, not 11). Unmeasured rows of a
       reduced offset window would add to height and area in the same way, and
       the centre was not defined for a reduced window.
     - serious
     - Already in the design. Points at or above phase_count fail, rows at or
       above offset_count are closed, and the centre on each axis is
       floor(count / 2) of the programmed window.
     - +test=workload (offset windows of 4 to 10 rows), unit tests of the
       reference model (reduced phase window)
   * - R19
     - Point P has been acknowledged and is halfway through its dwell, with no
       handshake open, when phy_rst_n pulses alone. The PHY's sampler leaves P,
       the core side keeps counting, and the mixed sum is added to P. One false
       failing point can cut a row's run and change the width.
     - serious
     - The phy_clk domain's synchronised reset is passed into core_clk. The
       sequencer watches it from the completion of the handshake through settle,
       dwell, a 3-cycle tail after the last counted word, and the push. If it is
       seen, the sums are discarded and the point is repeated with the same
       codes.
     - +test=phy_reset
   * - R20
     - The top's own logic has 5,526 flops at the first synthesis. Its four
       chains of at most 600 hold 2,400.
     - minor
     - Ten top chains of about 553 flops. The top's scan ports are 50 bits
       wide, bits 49 to 40 serving its own chains.
     - scan check in CI and scan shift simulation
   * - C1
     - With the descriptor streamed from the quad ahead of the map, it had to
       survive in the quad from the copy request until the first beat, which
       lasts up to three slots past the grant. The START of R16 falls in that
       window.
     - serious
     - The walk descriptor (tag, limit, step counts) is latched at the top on
       START and moved into the map buffer at the grant. The copy bus carries only
       the 256 map words, and no window remains.
     - +test=descriptor
   * - C2
     - After power-up the banks hold random words, and a lane started without a
       CLEAR adds its counts to them. A random count near 65,535 saturates, and a
       good point fails. A core reset in mid-sweep leaves partial counts in the
       same way.
     - serious
     - After a core reset each lane enters CLEAR and zeroes its map, which
       takes about 520 cycles, and a START is refused BUSY until then.
     - +test=core_reset, +test=reset_min
   * - C3
     - Lane 7's results (tag 5) are being read while rsp_ready is held low, and its
       next measurement (tag 6) finishes. Its copy is granted, done clears and the
       tracer rewrites the lane's rows in the result store, so the response
       carries tag 5's summary with tag 6's rows.
     - minor
     - The arbiter passes over a lane whose results are being sent and grants it
       after the response's last word. At full rate this costs about 20 cycles,
       inside the latency budget's reserve.
     - +test=descriptor
   * - C4
     - rsp_data leaves a register in the strip and must reach the south edge,
       about 230 um away across u_quad2, a channel and u_quad3, in the 413 ps that
       the 500 ps budget leaves. No repair buffer can stand over the quads, and the
       first placement of lme_top missed by 264 ps on this and the other packet
       port paths.
     - serious
     - A two-entry register slice on each packet stream, placed in a region of
       the south channel under the ports. The slice-to-strip nets get a whole
       cycle. Each stream gains one cycle of latency and keeps one word per cycle.
       The reset that gates cfg_ready and rsp_valid crossed the same distance
       (-85 ps at placement), so the slices now take it through a register of
       their own beside the ports, and placement leaves -0.1 ps.
     - placed lme_top (run record First placement of both levels, and Reset stage
       and wire model of lme_top); +test=packets

Serpentine raster
=================

Release 1.1 runs the odd rows of a sweep from the last column down (Sweep
sequencer in the specification). The change was read against the
requirements, that section and the ECO plan, working the cases below cycle by
cycle on the patched lme_sweep_seq. The cases were also run in a small
simulation of lme_sweep_seq alone, release and patched RTL side by side and
against the model's raster (25 measurements). Only S13 and S14 are faults.
Three cases had no testbench run at first: an even number of rows over three
sweeps (S4), a phase step of 63 (S9) and the map words on cpy_data (S11). The
last column names the runs that now cover them, and each of their checks was
seen to fail on a wrong RTL or a wrong expectation.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Worked case with phase_count 1 (phase 20, step 1, count 1, offset 20,
       step 1, count 4, three sweeps). START loads column_end with 0, and
       last_column is then high at every point, so each push takes the row
       branch. The row and the offset code step up while point_phase holds
       20. reverse toggles at each row end and the turn writes column_end 0
       and phase_increment 63 or 1, but phase_increment is not added because
       the column branch is not taken. Each sweep requests (20, 20), (20, 21),
       (20, 22) and (20, 23) as (phase, offset), which is the order of release
       1.0. RTL, specification and model (raster() with serpentine set)
       agree.
     - none
     - With one column there is nothing to reverse, and the specification
       says that both orders are the same.
     - +test=serpentine lane 0 (one column, four rows, two sweeps), checked by
       order_request and by the step and sweep start counts in
       test_serpentine. Model unit test test_single_column_and_single_row.
   * - S2
     - Worked case with offset_count 1 (phase 18, step 1, count 5, offset 22,
       three sweeps). offset_last is 0, last_row is high at every point and
       turn_back is low. reverse stays 0, column_end stays 4, and each row end
       takes the sweep branch (column 0, sweep plus 1, codes back to (18,
       22)). The order is that of release 1.0. RTL, specification and model
       agree.
     - none
     - A single row is an even row.
     - +test=serpentine lane 1 (five columns, one row, two sweeps) and lane 4
       (one point, three sweeps), checked by order_request.
   * - S3
     - Worked case with an odd number of rows, the example of the
       specification run for three sweeps (phase 10, step 4, count 3, offset
       40, step 2, count 3). Each sweep requests (10, 40), (14, 40), (18, 40),
       (18, 42), (14, 42), (10, 42), (10, 44), (14, 44) and (18, 44), with
       point indices 0, 1, 2, 34, 33, 32, 64, 65 and 66. In the push cycle of
       row 0 column 2, last_column and turn_back are high, and row goes to 1,
       reverse to 1, column_end to 0 and phase_increment to 60 (minus 4)
       while point_phase holds 18. In the push cycle of row 1 column 0,
       turn_back is low and column_end returns to 2 with phase_increment 4.
       In the push cycle of row 2 column 2, last_row is high. Column, row and
       reverse clear, sweep counts up and both codes return to (10, 40).
       Sweeps 1 and 2 repeat sweep 0, and in sweep 2 that last push (with
       last_sweep high) moves the step to STEP_DRAIN. RTL, the table of the
       specification and the model agree.
     - none
     - The RTL gives the order of the specification's table.
     - +test=serpentine lane 2 (four columns, three rows, three sweeps, 36
       requests with two sweep starts checked). Model unit test
       test_serpentine_three_rows.
   * - S4
     - Worked case with an even number of rows over three sweeps (phase 16,
       step 2, count 3, offset 16, step 1, count 4). Each sweep requests (16,
       16), (18, 16), (20, 16), (20, 17), (18, 17), (16, 17), (16, 18), (18,
       18), (20, 18), (20, 19), (18, 19) and (16, 19), with point indices 0,
       1, 2, 34, 33, 32, 64, 65, 66, 98, 97 and 96. The last point of a sweep
       is row 3 column 0. column_end is 0 there, and last_column and last_row
       are high together. That push clears reverse, reloads column_end and
       phase_increment with 2 and moves only the offset code (19 to 16). In
       sweep 2 the same push moves the step to STEP_DRAIN. RTL, specification
       and model agree.
     - none
     - The third sweep start repeats the transition of the second.
     - +test=serpentine lanes 0, 3 and 5 (even rows, two sweeps each) and lane
       12 (this case), checked by order_request and by the step and sweep
       start counts. A bench that expects the third sweep of lane 12 to start
       at its last column fails there ("does not start the sweep at row 0
       column 0").
   * - S5
     - Worked case with STOP in an odd row (phase and offset 20, step 1, count
       4, two sweeps). After six pushes the lane waits for row 1 column 1 at
       (21, 21). stop_accept moves the state to CLEAR and the step to
       STEP_HALT. Column 1, row 1, reverse 1, column_end 0 and phase_increment
       63 stay as they are through CLEAR and IDLE. In the START cycle,
       start_accept loads column 0, row 0, reverse 0, column_end 3,
       phase_increment 1 and the codes (20, 20), and the next measurement
       runs its 32 points in order. A STOP in the push cycle of the last
       point of row 0 still lets that push through, as in release 1.0, and the
       queue is then flushed. RTL and specification agree. The model has no
       STOP inside a raster, and its raster starts at row 0 column 0 for each
       START.
     - none
     - START reloads all registers of the raster position.
     - +test=serpentine lane 8 (STOP after raster position 5, row 1 column 2),
       where order_request expects the first request of the next START at its
       start codes. A version of the RTL that does not clear reverse at
       START fails there with "request 24/20 after 23/20 is one step, but
       against the serpentine order".
   * - S6
     - Worked case with a PHY reset that repeats a point in an odd row (same
       window). phy_reset_seen is held high for four cycles in the dwell of
       row 1 column 2 at (22, 21). point_disturbed sends the step back to
       STEP_REQUEST and push stays low, and column, reverse, column_end,
       phase_increment and point_phase keep their values. The repeated request
       carries (22, 21), one update with index 34 is pushed, and the next
       request is (21, 21). With phy_reset_seen high in the STEP_PUSH cycle of
       row 1 column 1, push is held low by the same signal and the point is
       requested again at (21, 21). RTL, specification and the example in the
       interface agree. The model gives one update per point and has no
       repeat.
     - none
     - A repeat pushes nothing, and only a push moves the raster.
     - +test=serpentine lane 9 (a reset in the dwell of row 1, and one under
       the request of raster position 13 in row 3), checked by order_request,
       which accepts equal codes only after phy_rst_n has fallen, and by
       order_odd_repeats. +test=phy_reset repeats 61 points in odd rows over
       lanes 4 to 15.
   * - S7
     - Worked case with a stall in an odd row (same window). queue_full is
       held high for 30 cycles from the tail of row 1 column 1. The step stays
       at STEP_PUSH with push low, stall_count counts 28 cycles, and the codes
       (21, 21), column 1 and reverse 1 hold. When the queue frees, index 33
       is pushed and the next request is (20, 21). RTL and specification
       agree. The model has no stall.
     - none
     - A stall pushes nothing, and the raster does not move.
     - +test=serpentine lane 10 (214 stall cycles, longest gap of 228 cycles
       after raster position 16, row 3 column 3), checked by order_request and
       the stall count in the status. The run sets phy_clk to 0.6 ns, since
       the stall cannot be reached at 3.7647 ns (R3).
   * - S8
     - Worked case with a core reset in mid-row of an odd row (phase and
       offset 20, step 1, counts 6 and 3). After eight pushes the lane waits
       for row 1 column 3 at (23, 21). The first reset edge sets column, row,
       sweep and reverse to 0, the state to CLEAR and the step to STEP_ERASE.
       column_end (0), phase_increment (63) and the codes (23, 21) have no
       reset and keep their values through CLEAR and IDLE. They are not read
       there, because push needs MEASURE and MEASURE is entered only with
       start_accept, which loads column_end 5 and phase_increment 1. The next
       START begins at (20, 20) going up and runs its 36 points in order. A
       core reset in the push cycle of the last point of row 0 leaves
       column_end and phase_increment at their turn values, and the next
       START (another window) ran its 40 points in order. The specification
       says that a measurement starts at row 0 column 0 after a core reset,
       but its account of the direction bit does not mention the core reset,
       nor that the end column and phase increment take no reset.
     - none
     - The registers that keep their values are loaded at START before they
       are read. One sentence in the specification could say so.
     - +test=serpentine lane 11 (core reset after raster position 8, row 1
       column 3), +test=core_reset and +test=reset_min, checked by
       order_request and the result checks.
   * - S9
     - Worked case with steps at their limits. In the largest window (32
       columns), column counts from 31 down to 0 with column_increment 31 and
       stops on column_end 0, so it cannot wrap. With phase step 63 and two
       columns, phase_increment is 63 going up and 1 (6'd0 minus 63) going
       down, and the codes run 0, 63, 63, 0 in 6-bit arithmetic. A step of 0
       gives phase_increment 0 both ways. The code then stays put while the
       column still counts. The top refuses a window past code 63, and
       point_phase plus phase_increment does not wrap in an accepted window.
       RTL, specification and model agree.
     - none
     - Accepted windows give the codes of the specification.
     - +test=serpentine lane 6 (start 32, step 1, 32 columns, up to code 63),
       lane 5 (phase step 0) and lane 7 (offset step 0), +test=workload (32
       columns of step 2), +test=starts lane 1 (offset step 63),
       +test=saturate lane 1 (phase step 16), +test=serpentine lane 13 (phase
       step 63, two columns, three rows, two sweeps) and lane 1 of
       +test=copyout. An RTL that negates only the low five bits of the step
       passes the ten runs of the earlier bench and fails lane 13 ("moves the
       phase by -31, not by one step of 63").
   * - S10
     - Worked case for the end column arithmetic. column_end is loaded with
       5'(desc[17:12] minus 1), which gives 31 for 32 columns and 0 for one,
       as phase_last did in release 1.0. Counts of 0 and of 33 to 63 are
       refused PARAM, and their truncated values are not loaded.
       phase_increment has the 6 bits of a code, and its negation is exact
       modulo 64. column_increment is 5 bits wide (1, or 31 in odd rows).
     - none
     - The widths match the code and column ranges.
     - The runs of S9.
   * - S11
     - Worked case for the point index. push_data is still {row, column,
       error sum, transition sum}, and lme_map_bank takes its address and
       point select from the same bits. column holds the true column and
       counts down in odd rows, so the index is row × 32 + column. A
       standalone simulation of lme_sweep_seq on release and patched RTL gave
       the same set of (index, phase code, offset code) for each of 25
       measurements, with requests and pushes in the same cycles (4,980
       events). The maps and results are therefore unchanged.
     - none
     - The index is built as before from the true column.
     - Result checks (READ_RESULT against predict_now). A version that stores
       odd-row points under the mirrored column fails +test=serpentine (lane
       2), +test=workload (lane 8) and +test=starts (lane 0). +test=copyout of
       the quad bench (lme_quad_tb, make eco-sim) compares every word on
       cpy_data with the points measured, and the mirrored version fails it
       at word 8 of lane 0 (row 1).
   * - S12
     - Worked case for the other ports. Of the 23 RTL files only
       lme_sweep_seq.sv differs from rtl/, its ports are unchanged, and the
       lane state machine keeps its steps and its cycles per point (S11). The
       ten bench runs (workload, packets, starts, descriptor, latency,
       saturate, core_reset, phy_reset, reset_min and serpentine) pass on the
       patched RTL with no request left unchecked by the order check.
     - none
     - In func mode only the order of the margin codes changes.
     - All +test= runs of make eco-sim. The patched bench on the release RTL
       fails +test=serpentine first on the order check in row 1 of lane 2,
       which SERPENTINE_RELEASE_FAILURE (make eco-sim-release) expects.
   * - S13
     - The 48 new flops join the quad's scan chains 0 to 5, which grow from
       538, 536, 536, 534, 533 and 543 flops to 545, 540, 546, 551, 541 and
       545. Chains 0 and 3 gain an odd number of inverting flops (7 and 17),
       and their polarity at scan_out flips. In shift mode the quad's scan_out
       therefore changes, and the statement that the chip sees a change only
       in the order of the margin codes does not hold there. Chains 0, 2, 3
       and 5 also fall outside the final lengths of 530 to 544 in the Scan
       table of the integration notes.
     - minor
     - The integration notes of release 1.1 give the new chain lengths and
       list the quad's chain listing among the views to replace, since the
       chip's test patterns for lme_quad must be made again.
     - Scan shift simulation (checks/scan_shift.sh) on the ECO's chains, in
       make eco-own-checks (run record Release 1.1).
   * - S14
     - The four-state reset simulation does not run on the patched RTL.
       tb/xcheck/run.sh compiles ``rtl/*.sv``, its only caller is the xcheck step
       of checks/ci.sh, and make eco-own-checks runs OWN_CHECKS, which does
       not include it. The change adds 11 flops per lane without reset
       (column_end and phase_increment), which are unknown from power-up
       until the first START. A run of lme_xcheck_tb on
       build/eco/serpentine/rtl/ passed ("no unknown control output in 700
       cycles after reset").
     - minor
     - make eco-xcheck runs the four-state check on the patched copy, and
       make eco-signoff (so make signoff) runs it. It fails as it should with
       ECO_XCHECK_FLAGS=-DSKIP_RESET.
     - make eco-xcheck
   * - S15
     - Worked case for the ECO plan. patch.py matches nets by random
       signatures, then proves each reused net and each endpoint with Yosys,
       and stops unless all 6,058 endpoints of the patched layout prove equal
       to the resynthesised netlist, with registers matched by name (128 with
       a changed next state and 48 new). The new flops are SDFH cells with SE
       on their neighbour's scan_en net, and with scan_en low they act as the
       RTL flops. Two parts of the plan can change timing but not function.
       Each new flop loads an existing clock leaf (at most two a leaf), which
       moves the clock arrival at the other flops of that leaf. The 51,496
       fill and decap cells are removed and placed again. The top keeps the
       release database only if the new quad abstract is the same file as
       the release's.
     - none
     - The endpoint proof and the sign-off of lme_quad_eco cover these
       effects. Setup, hold and equivalence of the ECO were left to them.
     - Endpoint proof in eco_1_patch.rpt, and the sign-off of lme_quad_eco
       and lme_top_eco (equiv, setup and hold at SS and FF, run record
       Release 1.1).
