============================
Alkalurops-LME specification
============================

Alkalurops-LME measures the receive eye of all 16 lanes of the retimer. Each
lane's data and shadow samplers deliver one 32-bit word per 1.0 GHz word clock.
The engine forwards the data word to the transmit path, counts the bits where
the shadow sampler disagrees with the data sampler and the transitions in the
data, and steps the shadow sampler's phase and slicer offset over a 32 by 32
grid. The counts of each grid point accumulate in an SRAM map. When a lane's
measurement ends, the top copies its map into a buffer, walks the pass/fail
boundary at a programmed bit error ratio (BER) and stores the row edges and the
eye height, width and area. The link controller drives the engine over a pair of
32-bit packet streams.

The engine is built in ASAP7 at 1.0625 GHz as four hardened lane quads
(lme_quad, four lanes each) and a top level (lme_top). What is seen at the ports
and registers is specified in the *Alkalurops-LME interface* document, and the
review of this plan is kept in the *Design review* document.

Cell and flop counts quoted from the first synthesis come from a generic Yosys
and ABC mapping to ASAP7 LVT cells, counted before buffering. All other figures
in this document are derived by hand from the requirements, the kit's macro
views and the RTL, and the run records give the measured values as they come.
Figures that rest on the typical-only SRAM timing models are marked as
estimates.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Name
     - Kind
     - Figure
     - Use
   * - core_clk
     - clock port
     - 941.17 ps (1.0625 GHz)
     - samples, forward path, sequencers, maps, the whole top
   * - phy_clk
     - clock port
     - 3764.7 ps (265.625 MHz)
     - PHY side of the margin ports only, asynchronous to core_clk
   * - core_rst_n
     - reset port
     - active low
     - all core_clk registers
   * - phy_rst_n
     - reset port
     - active low
     - all phy_clk registers
   * - func
     - mode
     - scan_en = 0, test_mode = 0
     - both clocks at the figures above
   * - shift
     - mode
     - scan_en = 1, test_mode = 1
     - both clock ports at 5.0 ns (200 MHz)

The core clock runs 1/16 above the 1.0 GHz word rate, so a lane delivers on
average 16 valid words in 17 core cycles.

Reset scheme
------------

Each level synchronises the resets of the clock domains that it contains, in
lme_reset_sync. lme_top has core_clk logic only, and each quad has both. The
synchronised reset (rst_n_sync) falls at once when the port falls, through the
synchroniser's asynchronous-reset flops, and rises at the second clock edge after
the port rises. In test_mode the synchroniser passes the port straight through,
so that scan controls the resets, and its flops stay off the chains.

All other registers use a synchronous reset from rst_n_sync, because the ASAP7
scan flop has no reset pin. Datapath registers that need no reset have none (the
forward data, the queue payloads and the margin codes on both sides of the
margin port). Two rules make the
synchronous scheme safe:

- Each ready, request or valid output of a handshake (cfg_ready, rsp_valid,
  mrg_req, cpy_req, cpy_valid, ctl_valid) is ANDed with rst_n_sync, so no port
  accepts or offers a transfer from the first instant of a reset.
- Each clock gate enable is ORed with the inverted rst_n_sync, so registers
  behind a closed gate still see reset edges.

The packet slices in the south channel of lme_top (see Packet endpoint) are
230 um from the strip, and the strip's rst_n_sync cannot reach their port gates
in the 413 ps of the port budget. The slices therefore take the reset through
one more register of their own, placed with them. It clears at once with
core_rst_n and releases one edge after rst_n_sync, so the slices leave reset
one cycle after the strip, whose ready and valid are still low then. A second
lme_reset_sync would not serve, because synthesis merges equal synchronisers
into one.

Minimum reset length
--------------------

core_rst_n must be held low for at least 8 core_clk cycles (7.53 ns) and
phy_rst_n for at least 8 phy_clk cycles (30.1 ns). The figure counts the edges
that must pass while the port is low:

1. The first edge after the port falls can be lost, because the fall is
   asynchronous to the clock and may reach a register inside its setup window.
2. At the next edge the ungated registers have been reset, and each clock gate
   latch has taken its forced enable (the ICG latch is open while the clock is
   low).
3. At the edge after that the registers behind clock gates have been reset.
4. The two-flop synchronisers (lme_sync) have no reset. Two edges refill them
   from their live inputs, so nothing that they held from before the reset
   reaches logic leaving reset.

That makes five edges. We keep 8 of each clock, which leaves three edges of
margin for a register stage added later behind a gate or a synchroniser. The
release then takes two more edges in lme_reset_sync. The minimum covers no
handshake with the other domain or with the PHY, since the PHY may take any time
to acknowledge. Those handshakes are made safe by the busy level and the re-issue
rule of the margin port (below).

The top and each quad have their own core synchronisers, so after the port rises
one level can leave reset one edge before another. No transfer between levels can
fall in that edge. The quads raise no cpy_req for about 520 cycles after a reset,
because each lane first clears its map, and the top sends no ctl_valid before it
has received and checked a packet of at least two words.

Reset of one domain alone
-------------------------

A core reset alone (core_rst_n low, phy_rst_n high) has these effects:

- All core_clk registers in lme_top and the quads reset. The configuration
  registers return to 0, the command unit, arbiter, tracers and packet endpoint
  go idle, done bits and pending notices are cleared, and the sequencers,
  queues, bank operand registers, copy and clear jobs and slot counter start
  again.
- cfg_ready and rsp_valid fall at once. A packet partly received is discarded
  without a response, and a response partly sent is abandoned.
- A copy in flight is abandoned at both ends and gives no result.
- SRAM contents are not reset. Each lane enters CLEAR and zeroes its map, which
  takes about 520 cycles, and a START before then is refused BUSY. The result
  store keeps stale words, but with done at 0 a READ_RESULT is refused NOTDONE.
- fwd_valid goes low and the words in the forward pipeline are dropped.
- In each margin port the core request drops and the core side reads busy until
  the PHY side is idle. The PHY side keeps running and finishes an open
  handshake with the PHY normally (mrg_req stays high until mrg_ack, and the codes
  hold). The core side raises no new request until it reads the busy level low.

A PHY reset alone (phy_rst_n low, core_rst_n high) resets the PHY side of the
margin ports and nothing else:

- mrg_req falls at once and the PHY side returns to idle with its completion
  low. mrg_phase and mrg_offset are not reset and keep the last requested codes.
- If the core side is waiting for a completion, its request is still high, and
  the PHY side issues the request again with the same codes once the reset has
  ended and mrg_ack reads low. The core side only sees a longer handshake.
- If the point's handshake has completed (the lane is settling, in its dwell,
  in the tail after the dwell or waiting to push), the sequencer sees the reset
  through a synchroniser, discards the point's sums and measures the point
  again with the same codes (see Sweep sequencer). If the reset falls after the
  completion was raised but before the core side saw it, the same happens, and
  the PHY gets a second request for the same point.

At power-up both resets are asserted together, each for at least its minimum,
and they may be released in either order.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 14 20 46 20

   * - Level
     - Instances
     - Contents
     - Planned cells
   * - lme_quad
     - u_quad0 to u_quad3
     - lanes 4q to 4q+3, four fakeram_256x128 map banks
     - about 24,000 each (16,161 at the first synthesis)
   * - lme_top
     - one
     - packet endpoint, command unit, copy arbiter, two fakeram_256x128 map
       buffers, two tracers, one fakeram7_256x32 result store
     - about 12,000 of its own (17,285 at the first synthesis)

The planned total is about 108,000 placed cells and 19 SRAMs.

The sizing parameter is the update queue depth D (entries per lane), which the
requirements allow between 4 and 16. Each entry holds 42 bits in each of four
lanes, so one step of D moves a quad by 168 flops and their write and read
muxes. The first synthesis gave 13,820 cells for lme_quad at D = 8 and 16,161
at D = 16. Neither reaches the planned 24,000, so D is set to 16, the accepted
value nearest to it. At D = 16 the quad holds 4,841 core_clk flops and 80
phy_clk flops.

The top's own logic came to 17,285 cells (5,526 flops) at the first synthesis,
well above the planned 12,000 but below the top's cell limit of 24,000. Most of
it is per-lane state and the multiplexers that select one lane of it:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Size
   * - configuration registers, 16 lanes × 89 bits
     - 1,424 flops
   * - walk descriptors, 16 lanes × 36 bits (tag, limit, step counts)
     - 576 flops
   * - result summaries with done bits, 16 lanes × 48 bits
     - 768 flops
   * - input registers for sts_* and cpy_* from the four quads
     - 852 flops
   * - lane-select multiplexers on those registers
     - about 3,000 cells

The units of lme_quad are lme_lane_front, lme_sweep_seq, lme_margin_port and
lme_update_queue (one of each per lane), lme_map_bank (one per bank),
lme_copy_engine and lme_quad_regs. The units of lme_top are lme_packet_rx,
lme_packet_tx, lme_command, lme_copy_arbiter, lme_map_buffer, lme_tracer,
lme_result_store and lme_stream_slice (one on each packet stream). SRAMs, clock gates and synchronisers sit behind the wrappers
lme_sram_256x128, lme_sram_256x32, lme_clock_gate, lme_sync and lme_reset_sync.

The kit's behavioural SRAM model ORs the write data into the old word, so our
simulations use the project's models of both macros (exact write, one-cycle
registered read).


Lane datapath
=============

lme_lane_front registers smp_data, smp_shadow and smp_valid at the west edge.
The data word and its valid then pass two more registers and leave from an
output register at the east edge:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register stage
   * - n
     - stage 1, sample registers at the west edge
   * - n+1
     - stage 2, forward pipeline
   * - n+2
     - stage 3, forward pipeline
   * - n+3
     - stage 4, output registers at the east edge, driving fwd_data and fwd_valid

A word sampled at edge n is driven on fwd_* from edge n+3, which is four register
stages on all lanes. fwd_data is forwarded each cycle and only fwd_valid
qualifies it.

In parallel the stage 1 registers feed a two-stage count pipeline:

- errors = popcount(data XOR shadow), 0 to 32
- transitions = popcount(data XOR {data[30:0], prev}), 0 to 32

prev is bit 31 of the previous valid word (bit 0 is first in time), and resets to
0. An invalid cycle gives zero counts and leaves prev alone. For example, with
prev at 0 the data word 0x0000_00F0 has two transitions (into bit 4 and out of
bit 7).

Sweep sequencer
---------------

On START, lme_sweep_seq latches the sequencing descriptor from ctl_desc (window,
settle, dwell, sweeps) and clears its stall counter. It then rasters the window
row by row, sweeps times. Row i uses the offset code offset_start + i ×
offset_step and column j the phase code phase_start + j × phase_step, for i below
offset_count and j below phase_count. The top refuses a window that leaves the
6-bit code range, so the codes never wrap.

In release 1.1 the raster is serpentine. Within a sweep the rows run in order,
and even rows (0, 2, ...) run from column 0 up to phase_count - 1, while odd
rows run from phase_count - 1 down to column 0. Between two points of one sweep
only one code moves, by exactly one step: the phase code by phase_step along a
row, or the offset code by offset_step from one row to the next, with the phase
code held. A step of 0 is allowed, and then that code does not move at all.
Every sweep starts at row 0, column 0, so the move from the last point of a
sweep to the first point of the next is the only larger one. We do this to keep
the PHY's shadow sampler from jumping across the window between two points. The
point index is still row × 32 + column, so the map, the walk and the results do
not depend on the order. Releases 1.0 and 1.0.1 run every row from column 0 up.

For example, take phase_start 10, phase_step 4 and phase_count 3, offset_start
40, offset_step 2 and offset_count 3, and two sweeps. The lane requests its
points in this order:

.. csv-table::
   :header: "Sweep", "Row", "Column", "Phase code", "Offset code", "Point index"
   :widths: 15, 15, 15, 18, 18, 19

   0, 0, 0, 10, 40, 0
   0, 0, 1, 14, 40, 1
   0, 0, 2, 18, 40, 2
   0, 1, 2, 18, 42, 34
   0, 1, 1, 14, 42, 33
   0, 1, 0, 10, 42, 32
   0, 2, 0, 10, 44, 64
   0, 2, 1, 14, 44, 65
   0, 2, 2, 18, 44, 66
   1, 0, 0, 10, 40, 0
   1, 0, 1, 14, 40, 1
   1, 0, 2, 18, 40, 2
   1, 1, 2, 18, 42, 34
   1, 1, 1, 14, 42, 33
   1, 1, 0, 10, 42, 32
   1, 2, 0, 10, 44, 64
   1, 2, 1, 14, 44, 65
   1, 2, 2, 18, 44, 66

With three rows the first sweep ends at the far corner (phase code 18, offset
code 44), and the return to (10, 40) moves both codes. With an even number of
rows a sweep ends at column 0 of its last row, and the return moves only the
offset code. With phase_count 1 or offset_count 1 both orders are the same.

The sequencer keeps a direction bit, which is cleared at START and at the end of
a sweep and toggles at the end of each row before the last. With it, the end
column and the signed phase increment (phase_step or its negative) of the
current row are held in registers, so the row-end compare and the code adder
start from registers as in release 1.0, and a turn adds no logic in front of
them. The column counter counts down in odd rows.

For each point the sequencer:

1. hands the codes to lme_margin_port and waits for the handshake to complete,
2. waits settle core cycles (0 means none),
3. sums the error and transition counts of the next dwell valid words, each sum
   saturating at 65,535,
4. waits a tail of 3 cycles after the last counted word,
5. pushes one update {point index, error sum, transition sum} into the lane's
   queue, where the point index is row × 32 + column.

With settle s, the first word counted is the first valid word sampled at or
after the (s + 1)th core_clk edge after the completion rises on the phy_clk side
(one edge later if the completion reaches its synchroniser inside the setup
window). With settle 0 it is therefore the first valid word sampled from the
first core_clk edge after the completion on.

If the queue is full at step 5, the sequencer stalls. It holds the point with the
codes unchanged and raises no new request until the push succeeds, and the words
that arrive meanwhile are not counted. Each stall cycle increments a 16-bit
saturating stall counter, which is visible in the lane's status. At D = 16 this
cannot happen with the specified clocks (see Update queue and minimum dwell), but
the rule stays in the design.

A PHY reset alone can move the shadow sampler away from the point while the
core side is counting (design review R19). The margin port therefore passes the
phy_clk domain's synchronised reset through a two-flop synchroniser into
core_clk, and the sequencer watches that level from the completion of the
point's handshake through settle, dwell, tail and push. If it is seen asserted
at any time in that window, the sums are discarded, no update is pushed, and
the point is measured again from step 1 with the same codes. The tail exists for
this check. A reset that starts during the last words of a dwell takes two
core_clk edges to pass the synchroniser, and the counts lag the sample port by
two stages, so the push waits until such a reset would have been seen. A PHY
reset during step 1 needs no repeat, because the margin port issues the request
again after the reset.

A stall or a repeat holds the point and so the direction of its row, and the
next point pushed is the next one in the order above. Every measurement starts
at row 0, column 0, whatever row a STOP or a core reset ended the previous one
in.

After the last point of the last sweep has been pushed, the lane waits until its
queue is empty and no update of the lane is left in the bank pipeline, then
raises its copy request (state COPY).

Configuration written while a lane runs does not affect it. The quad uses only the
descriptor latched at START, and the top keeps a walk descriptor (tag,
limit and step counts) for the lane from the same START.

Margin port
-----------

lme_margin_port runs a four-phase request/acknowledge handshake with the PHY in
the phy_clk domain. The core side holds a request level (core_req) and two code
registers without reset. The PHY side returns two levels into core_clk through
two-flop synchronisers: a completion (done) and a busy level. The busy
synchroniser reads busy while the core side is in reset.

The core side follows one rule. It loads new codes and raises core_req only when
core_req, done and busy all read low. It then holds core_req until done reads
high, drops it, and starts the point's settle time at that completion. Because
the codes load only under that rule, a core reset cannot change them under a
live request.

The PHY side synchronises core_req and mrg_ack through two flops each and runs
four states:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Leaves when
     - Action
   * - IDLE
     - request high and mrg_ack low
     - loads mrg_phase and mrg_offset from the core codes, raises mrg_req, goes
       to REQ
   * - REQ
     - mrg_ack high
     - drops mrg_req, goes to ACKLOW
   * - ACKLOW
     - mrg_ack low
     - raises done, goes to DONE
   * - DONE
     - request low
     - drops done, goes to IDLE

The busy level is high in all states except IDLE, and also while mrg_ack reads
high. mrg_phase and mrg_offset change only in the phy_clk cycle in which mrg_req
rises, and hold their value afterwards.

The busy level closes a hazard of a core reset alone (design review R14). Take a
request for codes A that the PHY has not yet acknowledged. A core reset clears
core_req, and without the busy level the core side would see request and done
both low and could load codes B while mrg_req for A is still high. The PHY's late
acknowledge of A would then complete B, and the counts at A would be stored as
point B. With the busy level the core side waits until the PHY side has finished
the handshake for A and returned to IDLE with mrg_ack low. No minimum reset length
could cover this, because the PHY may take any time to acknowledge.


Map banks
=========

Address map and word layout
---------------------------

A lane's map holds 1024 points. Four points form one 128-bit word, so a lane's map
is 256 words, and each lane's map is spread over all four banks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value for point p of lane l
   * - point index p
     - offset step × 32 + phase step (0 to 1023)
   * - word w
     - p >> 2 (0 to 255)
   * - point in word k
     - p[1:0], occupying bits [32k+31:32k] of the word
   * - bank
     - w mod 4, which is p[3:2]
   * - bank address
     - l × 64 + (w >> 2), which is {l[1:0], p[9:4]}
   * - point fields
     - errors in bits [15:0] of the point, transitions in bits [31:16]

Every bank therefore holds a quarter of each of the four lanes.

Slot schedule
-------------

The banks run a fixed schedule of two-cycle slots, counted by a free-running slot
counter s. In slot s, lane l owns bank (l + s) mod 4:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - s mod 4
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - 0
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - 1
     - bank 1
     - bank 2
     - bank 3
     - bank 0
   * - 2
     - bank 2
     - bank 3
     - bank 0
     - bank 1
   * - 3
     - bank 3
     - bank 0
     - bank 1
     - bank 2

All four banks read in the first cycle of a slot and write in the second. In the
read cycle of bank b, the owner lane's copy or clear job takes the slot if the
lane has one running. Otherwise, if the head of the lane's queue addresses bank
b, the head is popped into the bank's operand registers and the word is read.
Otherwise the bank idles.

In the write cycle the read data goes through point select, two 16-bit
saturating adders and the merge of the addressed point into the word, and the
result is written back to the same address. The other three points of the word
are written back unchanged, because the banks have no write mask. This path from
the SRAM's rd_out to its wd_in is the critical path of the engine, and no other
logic is put on it. No two slots of one bank overlap, so a read never meets a
write still in flight, and no forwarding is needed.

Worked example
--------------

Lane 2 measures the point at offset step 5 and phase step 13, so p = 5 × 32 + 13
= 173. The word is w = 43, and the point sits in bits [63:32] of it (k = 1), with
its errors in [47:32] and its transitions in [63:48]. The bank is 43 mod 4 = 3, at
address 2 × 64 + 10 = 138. Lane 2 owns bank 3 in slots with s mod 4 = 1. If the
update reaches the queue head in a slot with s mod 4 = 2, it waits three slots (6
cycles), is read in the first cycle of the next slot with s mod 4 = 1 and is
written back in the second.

Update queue and minimum dwell
------------------------------

Each lane has a FIFO of D entries of 42 bits (point index, error sum, transition
sum). It is flushed by STOP and by a core reset. Its payload registers have no
reset and sit behind a clock gate per entry.

Within any four consecutive slots a lane owns each bank once, so a queue head
waits at most four slots (8 cycles) and a full queue drains in at most 8 × D
cycles, 128 at D = 16.

A lane's next measurement may start as soon as its copy has been granted. Its
updates then wait behind the copy job, which holds all of the lane's slots for
up to 8 + 512 = 520 cycles, so the queue must take all updates made in that
time. One point yields one update and lasts at least its dwell, which gives the
requirement's stall-free minimum dwell of 512 / D core cycles. At D = 16 that is
32 core cycles, or 30 valid words at the nominal 16 valid words in 17 cycles.
The workload run of the testbench uses a dwell of 30 words.

At D = 16 the dwell is no longer what bounds a point. Every point starts with a
margin handshake. Even with a PHY that acknowledges at once, the request, the
rise and fall of mrg_ack and the completion each pass a two-flop synchroniser,
three of them on phy_clk, and the next request waits until the PHY side reads
idle again. Counted from the RTL, one request to the next takes about 44 to 47
core cycles, and the 3-cycle tail comes on top. So at
most about 12 updates (520 / 44) can arrive while a copy holds the lane's slots,
and the queue of 16 never fills. The stall rule and the stall counter stay in
the specification and the RTL, but with the specified clocks the stall cannot be
reached at D = 16, and the stall counter of every lane stays at 0. These figures
are derived, not measured.


Lane states, copy and clear jobs
================================

Each lane reports one of four states on sts_state:

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - State
     - Code
     - Entered on
     - Left on
   * - IDLE
     - 0
     - end of a clear job, or the cycle after the copy grant is registered
     - START to MEASURE, CLEAR to CLEAR
   * - MEASURE
     - 1
     - START
     - last update written to COPY, STOP to CLEAR
   * - COPY
     - 2
     - the last update of the last sweep written to the map
     - copy grant registered, to IDLE in the next cycle
   * - CLEAR
     - 3
     - core reset, STOP in MEASURE, CLEAR in IDLE
     - end of the clear job, to IDLE

Copy job
--------

After the quad registers a grant for lane l, lme_copy_engine starts the copy in
the first slot in which lane l owns bank 0 (at most 8 cycles later) and then takes
each of lane l's slots. Word w = 0 to 255 is read in order, and the rotation of
the schedule brings the bank of the next word in each slot. Each word read is
sent to the top on cpy_data with its index, and zero is written back, so the copy
also clears the map. The copy takes 256 slots (512 cycles) and does not slow the
other lanes, which keep their slots. A quad runs one copy at a time, because
the top never grants a second one to a quad that is copying.

The lane is IDLE again from the cycle after the grant is registered, and a new
START is allowed. The new measurement's updates wait in the queue until the copy
has passed, which is why the minimum dwell above exists.

Clear job
---------

A clear job uses the same slots and order as a copy, writes zeros and sends
nothing. Jobs of different lanes run at the same time, each in its own slots. A
clear of a lane waits for a running copy of the same lane to end. A clear takes
at most 8 + 512 cycles.

STOP and CLEAR
--------------

STOP ends a measurement without a result (design review R17):

1. The lane goes to CLEAR at once and its sequencer issues no further requests.
2. If a margin handshake is open, the lane waits for it to complete normally.
3. The lane's queued updates are discarded. An update already in a bank's
   operand registers is written, and the clear job zeroes it afterwards.
4. A clear job zeroes the lane's map, and the lane returns to IDLE.

No copy, result or notice follows. The zeroed map means that the next START
accumulates onto zeros, and the discarded counts cannot reach a walk with a limit
computed for a different number of sweeps. STOP in IDLE, COPY or CLEAR has no
effect and is still acknowledged. In particular, STOP of a lane in COPY does not
cancel its copy, and its results follow as usual.

CLEAR is accepted only in IDLE (otherwise it is refused BUSY) and runs a clear job.

Automatic clear after reset
---------------------------

After a core reset each lane starts in CLEAR with a clear job pending, because
the map contents are unknown. All four lanes of a quad clear at once in their
slots, and every lane is IDLE at most 8 + 512 cycles after the reset ends.
Starts are refused BUSY until then, so no measurement can accumulate onto
unknown SRAM contents.


Top level
=========

Start and walk descriptor
-------------------------

lme_command accepts a START only if all checks pass (see *Alkalurops-LME
interface*, Error codes). On an accepted START it latches, for the lane, a walk
descriptor with the tag from the START header, phase_count, offset_count and the
limit

    limit = (m × 32 × dwell × sweeps) >> e

where m is the 8-bit BER mantissa and e the 5-bit exponent. The limit is the
error count at a BER of m × 2^-e over the bits measured at one point, rounded
down. It is computed with a sequential shift-and-add, so no multicycle path is
needed. A START whose limit would be 65,535 or more is refused LIMIT, so a
saturated count always fails (design review R4). For example, m = 1, e = 10, a
dwell of 64 words and one sweep give 2048 >> 10 = 2 errors.

The command unit then sends START with the sequencing descriptor to the quad on
ctl_*. The busy check reads the top's registered copy of sts_state, which lags
the quad by a few cycles. To keep a command in flight from being missed, the
command unit holds cfg_ready low for 8 more cycles after the response to any
START, STOP or CLEAR that it sends to a quad, so that the next packet sees the
lane's new state. From a core reset until the quads first report, this copy
reads CLEAR for every lane. The walk descriptor stays in lme_top and moves into the map buffer at the
copy grant, so a later START of the same lane cannot reach the walk of the
earlier measurement (design review R1, R16 and C1).

Copy arbiter
------------

lme_copy_arbiter sees the 16 registered cpy_req bits and grants in order of
request age, oldest first. Requests that arrive in the same cycle are ordered by
lowest lane number. The arbiter passes over a lane whose quad is already copying,
which counts from its grant until the walk of its buffer ends, and a lane whose
results are being read by a READ_RESULT, from when the command is taken until
its last row word has been read from the result store (design review C3). A
grant needs one of the two map buffers to be free. It is a one-cycle cpy_grant
pulse with cpy_lane to the lane's quad, and ties the buffer to that quad until the
walk of the buffer ends. The arbiter never grants a lane again until it has seen
its request low.

Age order replaced round robin (design review R15). With round robin, a lane
that asked when no other copy was waiting could be passed by lanes that asked
later, one round at a time, which broke the result latency bound below.

Map buffers and walk
--------------------

Copy beats from the granted quad are registered at the top and written into the
buffer at cpy_index, one word every two cycles. Each buffer has its own
lme_tracer, which reads the buffer in the cycles without a write. Row r of the map
is words 8r to 8r+7. The tracer walks row r once cpy_index has passed 8r+7, and
keeps a few words behind the copy, since it reads one word in each free cycle and
the copy writes one word in every other cycle. The buffer is free about 10 cycles
after the copy's last word.

Walk rules
----------

All figures come from the walk descriptor moved into the buffer. With the
centre step c = phase_count >> 1 and the centre row r = offset_count >> 1:

1. A point fails when its error count exceeds the limit, and passes when it is at
   or below it. Steps at or above phase_count were never measured and count as
   failing (design review R18).
2. A row fails as a whole (closed) when its point c fails. Otherwise its left edge
   is the lowest step i ≤ c with all steps from i to c passing, and its right
   edge the highest step j ≥ c with all steps from c to j passing.
3. Rows at or above offset_count are closed.
4. The width is right - left + 1 of row r (0 if row r is closed).
5. The height is the number of contiguous open rows that include row r (0 if row r
   is closed), and the area is the sum of right - left + 1 over those rows.
6. centre_trans is the transition count of point (r, c).

A row entry is 16 bits: bit 15 open, bits [12:8] right, bits [4:0] left, and 0 for
a closed row.

Take a full window (32 by 32, so c = 16 and r = 16) with a limit of 2. If row 16
passes at steps 9 to 22 and fails at 8 and 23, its entry is 0x9609 and the width
is 14. If rows 11 to 20 are open and rows 10 and 21 are closed, the height is 10
and the area is the sum of the ten rows' run lengths. With a reduced window of 16
phase steps, c = 8. A row that passes at steps 5 to 15 gives left 5 and right 15
(entry 0x8F05, run 11), because steps 16 to 31 count as failing even though the
earlier copy left them at zero.

Results and notices
-------------------

Row entries go to lme_result_store (one fakeram7_256x32), 16 words per lane at
address lane × 16 + k, where word k holds rows 2k+1 (upper half) and 2k (lower
half). Height, width, area, centre_trans and the tag are kept in summary registers
for each lane. When the last row word of a lane is written, its done bit is set,
the summary loads, and a notice for the lane is queued on the response stream.
The notice takes its tag from the lane's summary when it is sent, so a notice
that is still waiting names the newest measurement. If the lane finishes again
while its notice is already being sent, a second notice is queued, and both are
sent, older first. The done bit is cleared when the lane's next copy is granted,
because the result store rows then belong to the walk in progress.

Result latency
--------------

Results must be ready within 1,500 cycles of a lane's last point whenever no
other copy waits for a grant when the lane requests. The cycles count from the
edge that samples the last counted word of the lane's last point to the cycle in
which its done bit is set and its notice is queued. Copies already running do
not exempt the lane. The time from the last point breaks down as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles at D = 16
   * - queue drain, at most 8 × D
     - 128
   * - cpy_req register, top register, age arbiter, grant register, quad
       register
     - about 10
   * - wait for the lane's bank 0 slot
     - up to 8
   * - copy, 256 slots
     - 512
   * - last beat into the buffer, walk of the last row
     - about 15
   * - result store, summary and notice
     - about 40
   * - with a free buffer
     - about 715
   * - wait for a buffer granted in the cycle before the request (10 + 8 +
       512 + 15)
     - about 545
   * - worst case, both buffers just granted
     - about 1,260

We carry 1,380 cycles as the budget. That keeps about 120 cycles for registers
that the RTL may add on the request, copy and result paths, and for a
READ_RESULT of the same lane that holds off its grant (about 20 cycles when
rsp_ready stays high). The budget is below the required 1,500. Before D was set,
the same sum gave about 1,195 cycles at D = 8.

The worst case costs only one buffer's occupancy because of the age order. When
the lane requests, it is the oldest waiting request, so it takes the first buffer
that frees. If that buffer frees while the lane's own quad is still copying, the
lane is passed over. Its quad counts as copying only until the walk of the
quad's own buffer ends, and that frees the buffer, which the lane, still the
oldest, then takes.

The failing case of design review R15 now stays within the budget. Lanes 0 (quad
0) and 4 (quad 1) are granted at cycles 0 and 1. Lane 3 (quad 0) requests at
cycle 10 with no other request waiting, and lanes 8 and 12 request at cycle 20.
Lane 0's buffer frees at about cycle 545, after quad 0 has finished copying, so
lane 3, the oldest, takes it. Lane 8 takes the other buffer at about 546, ahead of
lane 12 because of its lower number. Lane 3's results are ready at about cycle
545 + 8 + 512 + 15 + 40 = 1,120, that is about 1,110 cycles after its request and
at most about 1,240 after its last point with the queue drain at D = 16. Lanes 8 and 12 requested while lane 3
was waiting, so the bound does not apply to them.

Packet endpoint
---------------

lme_packet_rx takes 32-bit words with valid/ready and a last flag, runs each
word through the CRC-16 register (CCITT polynomial 0x1021, preset 0xFFFF) and
accepts a packet only when the remainder over the whole packet, CRC word
included, is zero. The preset keeps an all-zero packet from passing (design
review R8). lme_command executes one command at a time, and lme_packet_tx sends
the responses and notices with their CRC. Formats, checks and flow control
are specified in the *Alkalurops-LME interface* document.

Both packet streams pass through a two-entry register slice (lme_stream_slice)
placed in the south channel right behind the ports. The ports are about 230 um
from the strip across u_quad2, a channel and u_quad3, where no repeater can
stand, and the first placement of lme_top missed the 500 ps port budget by
264 ps on them (design review C4). With the slice, the port paths are short and
the slice-to-strip nets get a whole cycle. Each stream gains one cycle of
latency and still moves one word per cycle.


Error cases
===========

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - packet fails the CRC check
     - discarded whole, answered with error CRC
   * - unknown opcode or opcode 0, wrong length, nonzero index bits [7:2] in any
       command, nonzero reserved header bits
     - discarded, answered MALFORMED
   * - START on a lane that is not IDLE, or with a command of the lane in flight
     - refused BUSY, no change
   * - START with a step count outside 1 to 32, dwell 0 or sweeps 0
     - refused PARAM
   * - START whose window leaves the 6-bit code range
     - refused WINDOW
   * - START whose limit would be 65,535 or more
     - refused LIMIT
   * - CLEAR on a lane that is not IDLE
     - refused BUSY
   * - READ_RESULT on a lane without results
     - refused NOTDONE
   * - STOP on a lane that is not measuring
     - acknowledged, no effect
   * - queue full at a point's push
     - the sequencer stalls, the stall counter counts, no counts are lost (not
       reachable at D = 16 with the specified clocks)
   * - error or transition sum over 65,535
     - saturates at 65,535, and the point fails the walk
   * - response stream held off by rsp_ready
     - the response waits whole, cfg_ready stays low, and notices wait
   * - a new notice for a lane whose notice is waiting and not yet being sent
     - the waiting notice takes the newer tag, and one notice is sent
   * - a lane that finishes again while its notice is being sent
     - a second notice is queued, and both are sent, older first
   * - reserved ctl_op 3 on ctl_*
     - ignored by the quad
   * - PHY that never acknowledges
     - the lane waits in its handshake without a time limit, and a STOP of it
       waits too. A PHY reset withdraws the request, which is issued again once
       mrg_ack is low.
   * - packet without a final word
     - the receiver keeps taking words, and a core reset discards the packet
   * - core reset during a copy, a packet or a response
     - abandoned without result or response, lanes clear their maps
   * - PHY reset during a handshake
     - the request is issued again with the same codes after the reset
   * - PHY reset that falls after a point's completion and before the fifth
       core_clk edge after the edge that sampled the point's last counted word
     - the point's sums are discarded, and the point is measured again with
       the same codes. A reset that falls later does not repeat the point, and
       one inside that edge's setup window may go either way.


Timing budget at SS
===================

The slow corner is SS (0.63 V, 100 C) and the fast corner FF. Setup uncertainty
is 28 ps on core_clk and 110 ps on phy_clk, and hold uncertainty 8 ps, in both
modes. On top of the 5% OCV each cell gets a further 6% late derate at SS for
aging, so a late cell delay at SS is multiplied by 1.05 × 1.06 = 1.113. The SRAMs
have a typical timing view only (0.7 V, 25 C), so they take a 10% late derate in
place of the 5% before aging, which gives 1.10 × 1.06 = 1.166. Hold is checked at
FF and SS without the aging term. Data nets are held to 80 ps of transition and
clock nets to 50 ps. A script builds these grade settings from the installed kit
at build time and only tightens what the kit gives.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - bank read-modify-write
     - about 600 ps for logic and wire, about 180 ps left over (estimate, see
       below)
   * - sample input
     - 380 ps outside, then the top port buffer and wire (about 60 ps) and the
       quad's stage 1 register
   * - forward output
     - 470 ps outside, from the quad's stage 4 register through the top port
       buffer and wire (about 60 ps)
   * - packets
     - 500 ps outside in and out, to and from the register slices in the south
       channel, then a whole cycle over about 230 um on M7 to the strip
   * - copy bus and ctl
     - one cycle from a register in one level to a register in the other, at most
       one quad and one channel apart, split at half a period at the quad pins
   * - margin codes
     - 1.5 ns outside against phy_clk, from phy_clk registers at the quad's west
       edge
   * - status
     - sts_* from quad registers to top registers, one cycle

Bank read-modify-write
----------------------

The path starts and ends at the same SRAM clock pin:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - ps
   * - core_clk period
     - 941
   * - setup uncertainty
     - -28
   * - SRAM clock to rd_out, 218 × 1.166 (estimate)
     - -254
   * - SRAM setup on wd_in (estimate)
     - -50
   * - left for logic and wire
     - about 609, taken as 600 (estimate)
   * - point select, 16-bit prefix adder, saturation, merge, 40 to 67 um of wire
       between the rd_out and wd_in pins on the macro edge
     - about 425
   * - margin
     - about 180 (estimate)

The SRAM inputs also need 50 ps of hold (estimate, typical view). Hold buffers on
wd_in would sit on this path and eat most of the margin, so we avoid them. The
bank clock pins are clocked about 40 ps ahead of the operand registers, which
gives the register-to-SRAM paths (address, enables, point select and clear) that
much hold margin. Any hold delay still needed goes on the point-select and clear
nets at their registers, not on the merge-to-wd_in nets. The placed and
routed quad run at SS with hold repair done gives the measured figure.

Quad port budgets
-----------------

lme_quad is closed by itself with these port constraints, derived from the top's
budgets above:

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Ports
     - Clock
     - Constraint
   * - smp_* in
     - core_clk
     - input delay max 440 ps (380 outside plus about 60 for the top port buffer
       and wire), min 0
   * - fwd_* out
     - core_clk
     - output delay max 530 ps (470 plus about 60), min 0
   * - ctl_*, cpy_grant, cpy_lane in
     - core_clk
     - input delay max 470 ps (half a period, for top registers up to one quad
       and one channel away, about 230 um on M7 with repeaters), min 0
   * - sts_*, cpy_req, cpy_valid, cpy_index, cpy_data out
     - core_clk
     - output delay max 470 ps, min 0
   * - mrg_phase, mrg_offset, mrg_req out
     - phy_clk
     - output delay max 1.56 ns (1.5 ns plus about 60 ps of top wire)
   * - mrg_ack in
     - none
     - asynchronous into a two-flop synchroniser, bounded by set_max_delay with no
       hold check
   * - core_rst_n, phy_rst_n
     - none
     - asynchronous assert into lme_reset_sync
   * - scan_in, scan_out
     - both
     - shift mode only at 5.0 ns. In func, scan_en and test_mode are held at 0
       by case analysis.

The core_clk period is 941.17 ps with 28 ps setup and 8 ps hold uncertainty, as
at the top.


Floorplan
=========

Quad outline
------------

The quad's outline is derived from its planned content:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - Value
   * - standard cells, 24,000 at an average of 0.15 um2
     - 3,600 um2
   * - four fakeram_256x128 at 16.72 × 84 um
     - 5,618 um2
   * - area at 52% utilization, (3,600 + 5,618) / 0.52
     - about 17,700 um2
   * - outline at 1.6:1, wider west to east
     - about 167 × 105 um

The outline is fixed after the first synthesis, from the synthesized cell area.

The macro pins are on M4, which runs horizontally, so the banks stand upright with
their pins on a long vertical edge. They sit in the east half in two mirrored
pairs. Each pair faces a shared channel, at least 8 um of rows wide after the
halos (about 30 rows of 0.27 um), which holds the two banks' read-modify-write
logic and keeps the 40 to 67 um of rd_out to wd_in wire short. Four banks and two
channels take 4 × 16.72 + 2 × 8 = 83 um plus halos, which is about the east half
of 167 um. The banks are flush with the north edge, so their 84 um leaves a
macro-free corridor of about 21 um along the south edge. The forward pipeline
(stages 2 to 4) and the copy bus registers run in that corridor. The front ends,
sequencers and queues fill the west half, with the margin ports at the west edge.

Pins are placed by side:

.. list-table::
   :header-rows: 1
   :widths: 12 54 14 20

   * - Edge
     - Ports
     - Pins
     - Length
   * - west
     - smp_* (260), mrg_* (56), phy_clk, phy_rst_n
     - 318
     - 105 um
   * - east
     - fwd_* (132), scan_en, test_mode, scan_in, scan_out (22)
     - 154
     - 105 um
   * - south
     - core_clk and core_rst_n at the middle, ctl_* (81), sts_* (72), cpy_*
       (144)
     - 299
     - 167 um

The west edge carries the most pins, at about 0.33 um each on the horizontal
layers M4 and M6 (48 and 64 nm pitch), which is well within reach.

Block outline
-------------

lme_top stacks, north to south: u_quad0, a channel, u_quad1, the top strip,
u_quad2, a channel, u_quad3, and a south channel for the packet ports. u_quad2 and
u_quad3 are mirrored about the x axis, so that their south-edge pins face the
strip. Side channels carry the west and east port buffers. All channels are at
most 12 um wide.

The top strip holds the packet endpoint, command unit, copy arbiter, the two map
buffers, the result store and the tracers, with the buffers in the middle facing
the copy buses. The top macros stand upright like the banks, because turned by 90
degrees their M4 pins would face a horizontal edge, which M4 cannot reach in its
own direction. The 84 um macros with their halos make the strip about 90 um tall.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - um
   * - height: four quads (4 × 105), strip (90), three channels (3 × 12)
     - 546
   * - width: quad (167), two side channels (2 × 12)
     - 191
   * - aspect ratio
     - 1:2.86

The requirement asks for about 1:2.8, and 1:2.86 is as near as the upright
macros and the 12 um channels allow.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - lme_quad
     - lme_top
   * - M1 to M4
     - signals, cell rails on M1 and M2
     - signals
   * - M5, M6
     - signals, clock trunk, power straps (power pins on M6)
     - signals, clock trunk on M6
   * - M7
     - not used
     - signals (over the quads too), clock trunk
   * - M8, M9
     - not used
     - power mesh, fed at assumed bump sites

Power grid
----------

The static IR drop limit of 2.5% is shared between the levels because their drops
add: 1.0% in each quad and 1.5% at the top. The quads get the smaller share since
M5 and M6, which carry their straps, are also their congested signal layers.

The top's M8 straps are aligned over the quads' M6 power pins and joined to them
through M7 via stacks. M8 and M9 carry no signals, so the top mesh can be as dense
as its share needs. SRAM power for the analysis is 4.0 mW for each 256x128 and 1.5
mW for the 256x32, which makes 73.5 mW for the 19 macros over about 0.10 mm2 of
block.

Each rail's bumps are assumed on its own 50 um grid, centred on the block, with
the VSS grid half a pitch off the VDD grid in both directions. Every site whose
16 um pad lies on the 192.672 × 546.48 um outline gets a bump, which gives
4 × 11 sites per rail, 88 in all. Each bump is
given to the analysis as a set of feed points on M9 across its 16 um pad, on
every strap of its rail under the pad, not as a single point. The
*Alkalurops-LME integration notes* list the sites. With one point
per bump the SRAMs alone would use about 1.27% of the top's 1.5%, while the
pad-wide feed brings them to about 1.0% (estimates scaled by current density,
design review R10). The ir check at each level gives the measured drop.


Clock structure
===============

In each quad, core_clk enters at the middle of the south edge. A trunk on M5 and
M6, routed at double width and double spacing, feeds the leaf clusters and the
bank clock pins. The bank clock pins are tapped about 40 ps ahead of the operand
registers (see Bank read-modify-write). phy_clk enters on the west edge and feeds
only the PHY side of the margin ports.

At the top, core_clk enters on the west edge at the strip and runs on M6 along
the strip to the block centre. From there M7 branches feed the four quad clock
pins, each with a buffer of its own at the pin, and the top's own leaves sit in
the strip. The branches to u_quad1 and u_quad2 are short, so they are delayed
to match those to u_quad0 and u_quad3. phy_clk runs on M7 up and down the west
side channel, again with a buffer at each quad pin.

Each quad clock pin must lead the strip's registers by the quad's own
insertion, which is several times the top's skew budget (about 340 ps at SS
from the pin to the latest register of the rebuilt quad). The flow therefore
balances each tree from the root after it is built: a branch whose latest
sink comes a buffer delay or more before the clock's latest sink gets delay
buffers right behind its driver, as high in the tree as they fit. At the top
a quad's pin counts with the latest register insertion of the quad's routed
tree, which the quad's timing views record for each corner. The strip's
registers therefore wait for the quads, and the bank pins still lead their
operand registers by about 40 ps.

Skew across all core_clk registers and SRAM clock pins of the flat design must
stay within 100 ps, including the intended 40 ps of the bank pins. At least 95% of
the trunk wire, from the root to the last level above the leaves, must lie on the
trunk layers (M5 and M6 in the quads, M6 and M7 at the top). The project's
scripts measure both on the final layout, together with the clock slew at each
clock pin at each corner and mode.

Three steps keep the trunk on its layers. After the tree is built, the root
buffer of each gated branch is placed against the GCLK side of its clock gate,
so that the two pins are one M1 pitch apart (the gate is flipped where that
site is taken). Before the signal nets, the trunk is routed on its own, first
globally on the trunk layers alone, with every gcell row and column that the
power straps cover by a quarter or more blocked and half the trunk layers'
capacity held back, then in detail. The signal nets are routed after it. The
global router's congestion passes had otherwise given whole trunk segments to
M4, and the detailed router, working among the signal wires, had taken M2 to M4
at the pins and beside the straps. At lme_top the trunk's global route also has
M8 in its range at no capacity, so that M7 keeps its capacity over the quads,
and it runs without the trunk's double-spacing rule, which the detailed route
then applies.


Scan and test
=============

The design uses full scan with chains of at most 600 flops. Each chain stays in
one clock domain, so no chain needs a lockup latch. The chain counts follow from
the flop counts of the first synthesis at D = 16:

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Level
     - Flops
     - Chains
     - Length
   * - lme_quad, core_clk
     - 4,841
     - 9 (chains 0 to 8)
     - about 538
   * - lme_quad, phy_clk
     - 80
     - 1 (chain 9)
     - 80
   * - lme_top, own logic
     - 5,526
     - 10
     - about 553

Eight core chains, as first planned, would hold only 4,800 flops, so each quad
has nine (design review R12). The top's own 5,526 flops take ten chains (design
review R20). With four quads of ten chains and ten of its own, lme_top has 50
chains. Its scan_in[10q+9:10q] and scan_out[10q+9:10q] pass straight to u_quad
q, and bits 49 to 40 serve the top's own chains. Shift
mode runs both clock ports at 5.0 ns (200 MHz).

Scan ports stand in the RTL, and the RTL ties every scan_out bit to 0. The flow
swaps the flops to SDFH cells and stitches the chains by location with a project
OpenDB script, since OpenROAD's scan insertion does not serve ASAP7. Clock gates
are ICG cells behind lme_clock_gate with their test enable on scan_en. The reset
synchronisers are bypassed in test_mode and kept off the chains, and no chain
ends on the first stage of a synchroniser.


RTL freeze
==========

The RTL is frozen at commit 3e2936c, whose only change to rtl/ gave the packet
slices their reset stage (see Reset scheme), after the first full pass of both
levels. The testbench, the flow and the constraints still change. Any later
change to rtl/ needs a reason from a report, a review finding or a failing
test, and its commit names that reason. Release 1.1 leaves rtl/ as frozen. Its
change to the sweep sequencer is the patch eco/serpentine/rtl.patch, which
make eco-rtl applies to a copy of rtl/ in build/eco/serpentine/rtl.

Open points
===========

- With D = 16 the stall rule of the sweep sequencer cannot be reached with the
  specified clocks, so no test at those clocks can show a stall.
- The bank read-modify-write margin, the SRAM hold figure and the IR share of the
  SRAMs rest on the typical-only SRAM models and are estimates.
- A result can come close to the 1,500-cycle limit in one corner case: a very
  short measurement started while the lane's own previous copy still runs
  waits behind that copy, and then for a buffer if both were just granted. The
  8 x D drain term does not cover the first wait. The latency run builds this
  case (lane 1 behind lanes 11 and 6) and measures 1,405 cycles, 1,403 to
  1,406 over seeds 1 to 7. Another case of this kind measured 1,476 cycles
  in simulation, from the last counted word to the notice's first word. There
  lane 1 runs one point (1 by 1 window, dwell 1, settle 0, a PHY that
  acknowledges at once) from the moment the grant of its previous copy makes
  it IDLE, lane 6's copy is granted the other buffer in the same few cycles,
  and lanes 11 and 12 finish 380 to 570 cycles after lane 1's restart and take
  both buffers as they free. Two other requests waited when lane 1 requested,
  so the case is exempt from the bound.
- Mutants that the testbench cannot catch, with the reason, from the sign-off
  mutant draws: the stall counter and the top bit of the queue count, which
  only a full queue reaches (see above); an entry of the update queue loading
  the push data early, which overwrites a live entry only when the queue is
  full; the bank's write enable stuck at 1, whose stray write goes to the
  address that the slot's write cycle then rewrites; the queue flush outside
  the HALT step, where the queue is always empty; the margin port's code load
  condition and its reset term in the acceptance, whose extra loads are
  overwritten before the PHY side can sample them; and the queue's in-flight
  flag held at 1, which changes the idle flag only in cycles where the drain
  step does not read it. The receiver's header capture without its state term
  was proved equivalent by the mutant run.
- The copy arbiter's age order between lanes in different quads (3 and 13,
  in either order and in the same cycle) and a queue push and pop in the same
  cycle are built by the latency and saturate runs. Both rest on the slot
  phase that the testbench derives from the reset release, which it cannot
  observe at the ports.
- The bank clock tap climbs the tree from the first of the SRAM's operand
  registers. The flow sorted that list by OpenDB handle, which follows memory
  addresses, so the branch could change with an unrelated edit of the clock
  tree script (the tap's lead moved from 29 to 83 ps in one rebuild). The list
  is now sorted by register name. Two builds of the same files are still not
  shown to give the same tree; the clean build from an empty build folder is
  the test of that.
