========================
Alkalurops-LME interface
========================

The retimer connects the ports of lme_top, and lme_top connects the ports of each
of its four lme_quad instances. This document gives everything that can be seen at
those ports and in the engine's registers, so that a testbench can be written
from it alone. The design behind it is described in the *Alkalurops-LME
specification*.

All synchronous ports are sampled and driven at the rising edge of their clock.
Bit 0 is the least significant bit of a bus. A transfer on a valid/ready stream
takes place at a rising core_clk edge at which valid and ready are both high.
Lane l (0 to 15) belongs to u_quad q with q = l / 4, where it is quad lane l mod 4.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 12 9 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Slicing and notes
   * - core_clk
     - in
     - 1
     -
     - west
     - 941.17 ps
   * - phy_clk
     - in
     - 1
     -
     - west
     - 3764.7 ps, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - west
     - active low
   * - phy_rst_n
     - in
     - 1
     - async
     - west
     - active low
   * - smp_data
     - in
     - 512
     - core_clk
     - west
     - lane l in [32l+31:32l], bit 0 first in time
   * - smp_shadow
     - in
     - 512
     - core_clk
     - west
     - lane l in [32l+31:32l]
   * - smp_valid
     - in
     - 16
     - core_clk
     - west
     - lane l in [l]
   * - mrg_phase
     - out
     - 96
     - phy_clk
     - west
     - lane l in [6l+5:6l]
   * - mrg_offset
     - out
     - 96
     - phy_clk
     - west
     - lane l in [6l+5:6l]
   * - mrg_req
     - out
     - 16
     - phy_clk
     - west
     - lane l in [l]
   * - mrg_ack
     - in
     - 16
     - async
     - west
     - lane l in [l]
   * - fwd_data
     - out
     - 512
     - core_clk
     - east
     - lane l in [32l+31:32l]
   * - fwd_valid
     - out
     - 16
     - core_clk
     - east
     - lane l in [l]
   * - cfg_data
     - in
     - 32
     - core_clk
     - south
     -
   * - cfg_valid, cfg_last
     - in
     - 1 each
     - core_clk
     - south
     -
   * - cfg_ready
     - out
     - 1
     - core_clk
     - south
     -
   * - rsp_data
     - out
     - 32
     - core_clk
     - south
     -
   * - rsp_valid, rsp_last
     - out
     - 1 each
     - core_clk
     - south
     -
   * - rsp_ready
     - in
     - 1
     - core_clk
     - south
     -
   * - scan_en, test_mode
     - in
     - 1 each
     - static
     - north
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 50
     - scan
     - north
     - [10q+9:10q] to u_quad q, [49:40] the top's own chains
   * - scan_out
     - out
     - 50
     - scan
     - north
     - as scan_in

lme_top has no registers on the smp_*, fwd_* and mrg_* paths, only the port
buffers that the flow adds. The slices of lane l connect to the quad slice of
quad lane l mod 4. In the RTL every scan_out bit is tied to 0, and the flow
stitches the chains. In func mode each scan_out of the stitched netlist follows
the last flop of its chain and carries no function. In each quad's slice,
chains 10q to 10q+8 run on core_clk and chain 10q+9 on phy_clk. The top's own
chains run on core_clk.

Timing at the top ports, in func mode: smp_* have 380 ps of input delay, fwd_*
470 ps of output delay, cfg_* and rsp_* 500 ps in both directions, all against
core_clk, and mrg_* 1.5 ns of output delay against phy_clk.


Quad ports
==========

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 12 12 41

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Slicing and notes
   * - core_clk, core_rst_n
     - in
     - 1 each
     -
     - south, middle
     -
   * - phy_clk, phy_rst_n
     - in
     - 1 each
     -
     - west
     -
   * - smp_data, smp_shadow
     - in
     - 128 each
     - core_clk
     - west
     - quad lane i in [32i+31:32i]
   * - smp_valid
     - in
     - 4
     - core_clk
     - west
     - [i]
   * - mrg_phase, mrg_offset
     - out
     - 24 each
     - phy_clk
     - west
     - [6i+5:6i]
   * - mrg_req
     - out
     - 4
     - phy_clk
     - west
     - [i]
   * - mrg_ack
     - in
     - 4
     - async
     - west
     - [i]
   * - fwd_data
     - out
     - 128
     - core_clk
     - east
     - [32i+31:32i]
   * - fwd_valid
     - out
     - 4
     - core_clk
     - east
     - [i]
   * - ctl_valid
     - in
     - 1
     - core_clk
     - south
     - one-cycle command strobe
   * - ctl_op
     - in
     - 2
     - core_clk
     - south
     - 0 START, 1 STOP, 2 CLEAR, 3 reserved (ignored)
   * - ctl_lane
     - in
     - 2
     - core_clk
     - south
     - quad lane
   * - ctl_desc
     - in
     - 76
     - core_clk
     - south
     - sequencing descriptor, used with START
   * - sts_state
     - out
     - 8
     - core_clk
     - south
     - [2i+1:2i]
   * - sts_stall
     - out
     - 64
     - core_clk
     - south
     - [16i+15:16i]
   * - cpy_req
     - out
     - 4
     - core_clk
     - south
     - [i]
   * - cpy_grant
     - in
     - 1
     - core_clk
     - south
     - one-cycle pulse
   * - cpy_lane
     - in
     - 2
     - core_clk
     - south
     - quad lane granted, with cpy_grant
   * - cpy_valid
     - out
     - 1
     - core_clk
     - south
     - one map word
   * - cpy_index
     - out
     - 8
     - core_clk
     - south
     - word index 0 to 255
   * - cpy_data
     - out
     - 128
     - core_clk
     - south
     - map word
   * - scan_en, test_mode
     - in
     - 1 each
     - static
     - east
     -
   * - scan_in, scan_out
     - in, out
     - 10 each
     - scan
     - east
     - chains 0 to 8 on core_clk, chain 9 on phy_clk, scan_out tied to 0 in the
       RTL. In func mode each scan_out of the netlist follows the last flop of
       its chain and carries no function.

All quad outputs leave from registers (fwd_*, mrg_*, sts_*, cpy_*), except
that mrg_req, cpy_req and cpy_valid are also ANDed with their domain's
synchronised reset. The quad registers ctl_*, cpy_grant and cpy_lane before use,
lme_top drives them from registers, and lme_top registers sts_* and cpy_* before
use. Each crossing between the levels is therefore one cycle, register to
register.

The quad's port constraints are given in the specification's quad port
budgets.

Sample and forward ports
========================

A lane takes one word per cycle in which its smp_valid is high, with no
back-pressure. A word sampled at core_clk edge n is driven on fwd_data from edge
n+3 with fwd_valid equal to the sampled smp_valid, four register stages on all
lanes. fwd_data changes each cycle, and only fwd_valid qualifies it.


Quad control
============

The top sends lane commands on ctl_*. ctl_valid is high for one cycle per command,
with ctl_op, ctl_lane and (for START) ctl_desc valid in that cycle. The quad
accepts all commands and has no ready. The top sends at most one command per
cycle, a START only to a lane that is IDLE and has passed the start checks, and
a CLEAR only to an IDLE lane, so the quad does not check again. ctl_op 3 is
ignored. A command and a copy grant in the same cycle are both taken, and each
acts as it would alone.

.. list-table:: ctl_desc
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Range and source
   * - 5:0
     - phase_start
     - PHASE[5:0]
   * - 11:6
     - phase_step
     - code increment per step, 0 to 63, PHASE[13:8]
   * - 17:12
     - phase_count
     - 1 to 32, PHASE[21:16]
   * - 23:18
     - offset_start
     - OFFSET[5:0]
   * - 29:24
     - offset_step
     - 0 to 63, OFFSET[13:8]
   * - 35:30
     - offset_count
     - 1 to 32, OFFSET[21:16]
   * - 51:36
     - settle
     - core cycles, 0 to 65,535, TIMING[31:16]
   * - 67:52
     - dwell
     - valid words per point, 1 to 65,535, TIMING[15:0]
   * - 75:68
     - sweeps
     - 1 to 255, BER[23:16]

sts_state gives each lane's state: 0 IDLE, 1 MEASURE, 2 COPY (finished and
waiting for its copy grant), 3 CLEAR (a stop or clear in progress, including the
automatic clear after reset). sts_stall gives each lane's 16-bit saturating stall
counter, which is cleared at START. With a queue depth of 16 and the specified
clocks the sequencer never stalls, so the counter stays at 0.

Copy bus
========

A copy moves one lane's map from a quad to a map buffer at the top:

1. The quad raises cpy_req[i] when the lane enters COPY, that is when the last
   update of its last sweep has been written to the map.
2. The top answers with a one-cycle cpy_grant and cpy_lane = i.
3. The quad registers the grant. The lane is IDLE from the next cycle, and
   cpy_req[i] falls.
4. The quad sends the 256 words of the lane's map as 256 beats. A beat is one
   cycle with cpy_valid high, the word index on cpy_index and the word on
   cpy_data. Beats come in index order 0 to 255, two cycles apart. The first
   follows the grant after up to 8 cycles of wait for the lane's bank 0 slot and
   the fixed latency of the read and its output registers.

The copy bus has no back-pressure, so the top must take each beat. cpy_index and
cpy_data are defined only with cpy_valid. The top must not grant to a quad while
that quad's copy is in progress (from its grant to its beat 255), and must not
grant a lane again until it has seen its cpy_req low after the previous grant.
A grant that breaks these rules is ignored: a grant to a lane that is not in
COPY, or to a quad whose copy is in progress, changes no state, cpy_req stays as
it was and no beats follow. lme_top never sends one, since it keeps a wider
margin: it counts a quad as copying from its grant until the walk of the buffer
that the copy filled has ended.

A map word carries four points, point k in bits [32k+31:32k], each with its
error count in [15:0] and its transition count in [31:16]. Word w holds the
points 4w to 4w+3, and point p is offset step × 32 + phase step.


Margin port
===========

Each lane moves the PHY's shadow sampler with a four-phase handshake at mrg_*:

1. The engine drives new codes on mrg_phase and mrg_offset and raises mrg_req in
   the same phy_clk cycle.
2. The PHY raises mrg_ack once the shadow sampler is at those codes. It may take
   any time.
3. The engine drops mrg_req three or four phy_clk edges after mrg_ack rises (two
   synchroniser flops and the state register).
4. The PHY drops mrg_ack after it sees mrg_req low.
5. The engine completes the point three or four phy_clk edges after mrg_ack
   falls. With settle s, the first word counted for the point is the first
   valid word sampled at or after the (s + 1)th core_clk edge after that
   completion (one edge later if the completion reaches its synchroniser
   inside the setup window). With settle 0 that is the first valid word
   sampled from the first core_clk edge after the completion on. The engine
   raises mrg_req again only for a new point, or for the same point after a
   PHY reset, and never while mrg_ack reads high.

Within a measurement the lane requests the points of its window sweep by sweep.
The point at row i and step j has the phase code phase_start + j × phase_step
and the offset code offset_start + i × offset_step (ctl_desc fields). In release
1.1 the rows of a sweep run in order, even rows from step 0 up to phase_count - 1
and odd rows from phase_count - 1 down to step 0. So within a sweep each request
differs from the one before in one code only, the phase code by exactly
phase_step or the offset code by exactly offset_step (no change where that step
is 0), and every sweep starts at row 0, step 0. A repeated point keeps its
codes and its place in this order. Releases 1.0 and 1.0.1 run every row from
step 0 up. The *Alkalurops-LME specification* gives an example under Sweep
sequencer.

The codes change only in the cycle in which mrg_req rises and are held until the
next rise. They are not changed by either reset, and are undefined from power-up
until the first request. The PHY must raise mrg_ack only while mrg_req is high,
hold it until mrg_req falls, and drive it free of glitches, since it enters
through a two-flop synchroniser. A PHY reset drops mrg_req at once, possibly
before the PHY has acknowledged (see Reset behaviour).


Packets
=======

Framing
-------

Commands arrive on cfg_* and responses leave on rsp_*. A packet is a run of
32-bit words, and its final word has the last flag set. The final word is always
the CRC word {16'h0000, crc[15:0]}. Word 0 is the header:

.. list-table:: Command header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:24
     - opcode
   * - 23:20
     - reserved, must be 0
   * - 19:16
     - lane
   * - 15:8
     - tag (used by START, echoed by the response)
   * - 7:2
     - must be 0 in every command
   * - 1:0
     - index, the configuration register for WRITE_CFG and READ_CFG, ignored by
       the other commands

CRC rule
--------

The CRC is CRC-16 with the CCITT polynomial 0x1021, register preset to 0xFFFF, no
reflection and no final XOR (the CRC-16/CCITT-FALSE variant). The sender runs it
over each word before the CRC word, most significant bit first, and then over
the upper 16 bits of the CRC word, which are zero. The result goes in the lower
16 bits of the CRC word.

The receiver runs the same register, preset to 0xFFFF, over the whole packet
including the full CRC word, 32 bits per word, most significant bit first, and
accepts the packet only if the remainder is zero. Because of the preset, the
single all-zero word 0x0000_0000 with cfg_last leaves a remainder of 0x84C0 and is
refused. The upper 16 bits of the CRC word are covered by the CRC but are not
checked for zero on their own, so a packet whose sender ran the CRC over other
values there is still accepted.

Examples of complete packets, one word per line in order:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Packet
     - Words
   * - START, lane 5, tag 0x2A
     - 0x0305_2A00, 0x0000_BC42
   * - its acknowledge
     - 0x8305_2A00, 0x0000_6862
   * - WRITE_CFG, lane 2, TIMING, settle 4, dwell 61
     - 0x0102_0002, 0x0004_003D, 0x0000_260A
   * - READ_CFG response for that register
     - 0x8202_0000, 0x0004_003D, 0x0000_1312
   * - error LIMIT for START on lane 5
     - 0xE005_0306, 0x0000_8F03
   * - error CRC
     - 0xE000_0001, 0x0000_B218
   * - notice, lane 5, tag 0x2A
     - 0xF005_2A00, 0x0000_E31E

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 37 30

   * - Opcode
     - Name
     - Words
     - Action
     - Response
   * - 0x01
     - WRITE_CFG
     - 3
     - header, data, CRC. Writes the used bits of data into configuration
       register index of lane.
     - acknowledge
   * - 0x02
     - READ_CFG
     - 2
     - reads configuration register index of lane
     - header, data, CRC
   * - 0x03
     - START
     - 2
     - runs the start checks, latches the descriptors with tag, starts the lane
     - acknowledge or error
   * - 0x04
     - STOP
     - 2
     - stops a measuring lane without a result, no effect in another state
     - acknowledge
   * - 0x05
     - CLEAR
     - 2
     - zeroes the map of an IDLE lane
     - acknowledge or error BUSY
   * - 0x06
     - READ_STATUS
     - 2
     - reads the lane's status word
     - header, status, CRC
   * - 0x07
     - READ_RESULT
     - 2
     - reads the lane's results if done
     - header, RES0, RES1, 16 row words, CRC (20 words), or error NOTDONE

Responses
---------

A response header has the layout of a command header, with the type in bits
[31:24] and a code in bits [7:0]:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Response
     - Type
     - Header fields
   * - command response
     - 0x80 | opcode
     - lane and tag of the command, code 0
   * - error
     - 0xE0
     - lane of the command in [19:16], the command's opcode in [15:8], error
       code in [7:0]. Lane and opcode are 0 for a CRC error.
   * - notice
     - 0xF0
     - lane and tag of the finished measurement, code 0

An acknowledge (WRITE_CFG, START, STOP, CLEAR) is the header and the CRC word.
Error responses and notices are two words as well.

Error codes and order of checking
---------------------------------

A packet is checked in this order, and the first failing check gives the error.
A packet that fails is discarded whole and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 66

   * - Order
     - Code
     - Name
     - Condition
   * - 1
     - 0x01
     - CRC
     - the remainder over the whole packet is not zero (whatever the packet holds)
   * - 2
     - 0x02
     - MALFORMED
     - opcode 0 or above 7, reserved header bits not zero, header bits [7:2] not
       zero (in any command), or a length other than the opcode's (truncated or
       too long)
   * - 3
     - 0x03
     - BUSY
     - START or CLEAR: the lane's state, as the top last registered it from the
       quad, is not IDLE (see Flow control for why a command still in flight is
       always seen)
   * - 4
     - 0x04
     - PARAM
     - START: phase_count or offset_count outside 1 to 32, dwell 0, or sweeps 0
   * - 5
     - 0x05
     - WINDOW
     - START: start + step × (count - 1) above 63 on either axis
   * - 6
     - 0x06
     - LIMIT
     - START: (m × 32 × dwell × sweeps) >> e is 65,535 or more
   * - 7
     - 0x07
     - NOTDONE
     - READ_RESULT: the lane's done bit is 0

For example, after a reset all configuration registers are 0, so a START refused
BUSY during the automatic clear would be refused PARAM afterwards. A window with
phase start 40, step 1 and 32 steps ends at code 71 and is refused WINDOW, while
start 32 with 32 steps ends at 63 and is accepted. A dwell of 32,768 words with 16
sweeps, m = 1 and e = 8 gives a limit of 65,536 and is refused LIMIT.

Configuration registers
-----------------------

Each lane has four configuration registers. Bits not listed are not stored and
read as 0. All bits reset to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - Index
     - Name
     - Stored mask
     - Fields
   * - 0
     - PHASE
     - 0x003F_3F3F
     - [5:0] start code, [13:8] step, [21:16] count
   * - 1
     - OFFSET
     - 0x003F_3F3F
     - [5:0] start code, [13:8] step, [21:16] count
   * - 2
     - TIMING
     - 0xFFFF_FFFF
     - [15:0] dwell in valid words, [31:16] settle in core cycles
   * - 3
     - BER
     - 0x00FF_1FFF
     - [7:0] mantissa m, [12:8] exponent e, [23:16] sweeps

A START copies these registers into the lane's descriptors, so a later write
takes effect at the lane's next START.

Status word
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 1:0
     - lane state (0 IDLE, 1 MEASURE, 2 COPY, 3 CLEAR)
   * - 2
     - done, results ready
   * - 7:3
     - 0
   * - 15:8
     - tag of the most recent results (0 after reset), meaningful while done is 1
   * - 31:16
     - stall cycles of the current or last measurement

READ_STATUS reads the top's registered copy of sts_state four core_clk edges
after the edge that took the packet's last word, so the state field is the
lane's state after the second of those edges (later if the packet waited in
the port slice).

Results
-------

A READ_RESULT response carries RES0, RES1 and the 16 row words of the lane.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Word
     - Bits
     - Field
   * - RES0
     - 7:0
     - tag of the measurement
   * - RES0
     - 13:8
     - height, contiguous open rows through the centre row (0 to 32)
   * - RES0
     - 21:16
     - width, run length of the centre row (0 to 32)
   * - RES1
     - 10:0
     - area, passing points in the rows counted in the height (0 to 1024)
   * - RES1
     - 31:16
     - transition count of the centre point
   * - row word k
     - 15:0
     - entry of row 2k
   * - row word k
     - 31:16
     - entry of row 2k+1

Other bits are 0. A row entry has bit 15 set for an open row, the right edge in
[12:8] and the left edge in [4:0], and is 0x0000 for a closed row. The centre is
step phase_count >> 1 of row offset_count >> 1. Steps at or above phase_count
fail, and rows at or above offset_count are closed. A point fails when its error
count is above the limit. The walk is described in the specification.

Notices
-------

When a lane's results have been written, its done bit is set and a notice for
the lane is queued. Each lane has one pending notice flag. A notice starts when
its header enters the transmitter's two-entry output stage, which feeds the
port slice, and it takes its tag from the lane's result summary (the tag that
READ_STATUS and RES0 show) at that moment. So if the lane finishes again before
its notice has started, one notice is sent, naming the newer measurement. If the
lane finishes again while its notice is being sent, the flag is set again, and
both notices are sent, older first. The done bit is cleared when the lane's next
copy is granted, and by a core reset. CLEAR and STOP leave done and the stored
results unchanged.

Flow control
------------

Both streams pass through a two-entry register slice at the ports, which adds one
cycle of latency in each direction and keeps one word per cycle. The engine
executes one command at a time. The receiver stops taking words after the last
word of a packet and takes none until that packet's whole response (command
response or error) has been handed to the transmitter. Because of the slice,
cfg_ready falls up to two words later than that, and those words wait in the
slice. For a
READ_RESULT that is when the last row word has been read from the result store.
After the response to a command that goes on to a quad (every STOP, and a START
or CLEAR that is not refused), cfg_ready stays low for 8 more cycles. By then the
top's registered copy of the lane's state shows the command's effect, so the
busy check of the next packet never misses a command still in flight. The
controller may leave gaps between the words of a packet.

A response or notice is sent whole. While rsp_ready is high, it leaves at one
word per cycle. rsp_valid stays high, and rsp_data and rsp_last stay stable,
until the word is taken, and the controller must accept gaps between words.
Between packets the transmitter takes a waiting command response first.
Otherwise it takes one pending notice, searching from the lane after the last
notice sent (from lane 0 after a core reset), in round robin. Every notice that
has started is sent before a command response that becomes ready later, so
while rsp_ready is low up to two notices can start behind the one at the port.
While rsp_ready is held low, responses and notices wait, and so does the next
command, because cfg_ready stays low until the waiting response is handed over.


Reset behaviour
===============

Each level's synchronised reset falls at once when its port falls, and rises at
the second edge of its clock after the port rises (the third if the rise falls in
the synchroniser's setup window). The first cycle after a reset ends is the first
cycle with the synchronised reset high. No port accepts a transfer while the
logic behind it is in reset. Each reset must be held for at least 8 cycles of its
own clock.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - During core reset, and what is lost
     - After core reset
   * - cfg_*
     - cfg_ready falls at once, so a word is taken only if cfg_ready was high at
       the edge. A packet partly received is discarded without a response, and
       so are the up to two words held in the port slice, which can be a whole
       short packet that then gets no response.
     - the strip leaves reset at the second core_clk edge after core_rst_n
       rises and the port slices one edge later, so cfg_ready rises after the
       third edge (one edge later if the rise falls in the synchroniser's setup
       window), and the first word can be taken at the fourth edge
   * - rsp_*
     - rsp_valid falls at once. A response or notice partly sent is abandoned,
       including the up to two words held in the port slice,
       and the controller must drop a response that had no last word. Pending
       notices are cleared.
     - nothing is sent until a command arrives
   * - smp_*
     - words are ignored
     - the first word taken is the one sampled at the first edge after the
       reset ends
   * - fwd_*
     - fwd_valid is low from the second edge after the reset falls (it may fall
       at the first), and words in the pipeline are dropped
     - forwarded words appear four stages after the first word taken
   * - mrg_*
     - an open handshake runs to its end with the PHY (mrg_req stays high until
       mrg_ack, codes held), because the PHY side is not reset
     - no new request until the PHY side is idle and a new START reaches the
       lane. A request that the core side raised just before the reset, and
       whose crossing a PHY reset held back, can still rise on mrg_req after
       both resets with its old codes. It runs to its end, nothing is counted
       from it, and no new codes are loaded until it has ended.
   * - registers and results
     - configuration registers go to 0, done bits and stall counters to 0, and
       the top's copy of every lane's state reads CLEAR
     - lanes show CLEAR until the quads report and while their maps are
       zeroed. Every lane is IDLE at most 8 + 512 cycles after the reset ends.
       START and CLEAR are refused BUSY until then, and READ_RESULT is refused
       NOTDONE until new results
   * - ctl_*, sts_*, cpy_*
     - a copy in flight is abandoned at both ends and gives no result, and the
       lane's map is cleared
     - no cpy_req until a lane has measured again

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - During PHY reset
     - After PHY reset
   * - mrg_req
     - falls at once, which may withdraw a request that the PHY has not
       acknowledged
     - if the lane still waits for completion, or if the reset fell after the
       completion of a point and before the fifth core_clk edge after the edge
       that sampled the point's last counted word, the request is raised again
       with the same codes once mrg_ack reads low. A reset that falls later
       does not repeat the point, and one inside that edge's setup window may
       go either way.
   * - mrg_phase, mrg_offset
     - unchanged
     - change only with the next request
   * - mrg_ack
     - not acted on
     - a high level delays the next request until it is seen low
   * - core_clk ports
     - unaffected
     - unaffected, except that a lane whose point was repeated finishes later.
       The map gets no counts from a dwell that overlapped the reset.

For example, a lane is halfway through the dwell of point (row 3, step 7) when
phy_rst_n pulses for 10 phy_clk cycles. Its sums for the point are dropped. Once
the reset has ended and mrg_ack reads low, mrg_req rises again with the codes of
the same point, and after the handshake, settle and a full dwell the point's
update is pushed once. Row 3 is odd, so the next request is for step 6 of the
same row (release 1.1).


Requests that meet on one resource
==================================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - a copy and an update of one lane
     - The copy starts only after all updates of the measurement have been
       written, so it carries all of them. From its first slot to its last, the
       copy holds all of the lane's slots, and the next measurement's updates
       wait in the queue and reach the zeroed map afterwards. Other lanes keep
       their slots.
   * - a results read and a tracer write
     - A READ_RESULT holds off a copy grant of its lane from when the command is
       taken until its last row word has been read from the result store, so
       the tracer cannot rewrite those rows and the response holds one
       measurement. If the grant comes first, done is 0
       and the read is refused NOTDONE. When the read and the grant fall in the
       same cycle the order is free, and either outcome holds one measurement.
       Tracer writes of other lanes and the read share the result store port
       cycle by cycle at different addresses, so only timing changes.
   * - two tracers writing the result store
     - They write different lanes' addresses. The order is free and only timing
       changes.
   * - a start on a busy lane
     - Refused BUSY, with no change to the lane.
   * - a configuration write to a running lane
     - Accepted and acknowledged. READ_CFG returns the new value, and the running
       measurement keeps the descriptors latched at its START. The new value
       takes effect at the next START.
   * - two copy requests in the same cycle
     - The lower lane number counts as older. A single free buffer goes to it.
       If both can be granted (two free buffers, different quads), both copies
       run at once and the order of their results is free. Two lanes of one
       quad are granted one after the other, since a quad runs one copy at a
       time.
   * - two copy requests in different cycles
     - The older request is granted first, unless its quad is copying (from its
       grant until the walk of its buffer ends) or its results are being read
       out, in which case the next oldest eligible request takes the free
       buffer.
   * - a notice and a command response
     - Neither interrupts a packet being sent. Between packets the command
       response goes first.
   * - STOP or CLEAR against a running copy
     - A lane whose copy is streaming is already IDLE. STOP then has no effect and
       is acknowledged, and the copy and its results go ahead. CLEAR is accepted
       and its clear job waits for the copy to end, so the copy and its results
       are unchanged. If the lane has started a new measurement meanwhile, STOP
       ends that measurement, and its clear job also waits for the copy to end.
       A lane in COPY (waiting for its grant) refuses CLEAR with BUSY and ignores
       STOP.
   * - a STOP as the lane finishes
     - The quad takes STOP while the lane is in MEASURE, which lasts until the
       last update of the last sweep has been written to the map. A STOP that
       reaches the lane by then ends the measurement without results, and the
       lane shows CLEAR. A later one finds the lane in COPY or IDLE, has no
       effect, and the results follow. Both are acknowledged, and READ_STATUS
       right after the acknowledge shows which one happened (CLEAR, or COPY or
       IDLE).
   * - a copy into a map buffer that an earlier copy used
     - A buffer is granted again only after the walk of its previous copy has
       ended, and a walk reads a word only after its own copy has written it.
       No walk sees a word of an earlier map, including the words of steps and
       rows outside its window.
   * - a START in the cycles right after a copy grant
     - Refused BUSY until the top sees the lane IDLE on sts_state, a few cycles
       after the grant. A START accepted after that latches new descriptors. The
       granted copy's walk uses the walk descriptor that moved into the buffer
       at the grant, so it keeps the earlier tag and limit, and the new
       measurement's updates wait behind the copy.
   * - a new notice for a lane whose notice is pending and not yet started
     - The pending notice takes the new tag. One notice is sent, naming the newer
       measurement.
   * - a new notice for a lane whose notice is being sent
     - Both notices are sent, older first.
   * - a READ_STATUS while the lane's state changes
     - The order is free. The status word gives the state before or after the
       change.
   * - the automatic clear after reset and a CLEAR
     - The lane shows CLEAR, so the command is refused BUSY.
