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
