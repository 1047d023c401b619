Launet-LZC interface
====================

Launet-LZC compresses chunks of ``LANES`` x 4 KB (28 KB at the built seven
lanes) from a 128-bit AXI4-Stream input into LZ4 blocks on a 128-bit
AXI4-Stream output. This note gives what is seen at the ports and registers
of both levels, ``lzc_top`` and the hardened lane partition ``lzc_lane``.
Cycle counts are core clock (``core_clk``) cycles unless an AHB clock is
named. The algorithm that decides the output bytes is in
the plan, section "Search and encoding rules".

Top-level ports
---------------

``LANES`` is a parameter of ``lzc_top`` (6 to 8, default 7, the count built).
``N`` below is ``4 * LANES + 8``, the number of scan chains (36 at seven
lanes).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - core_clk
     - Core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a
       two-flop synchronizer
   * - ``s_axis_tdata``
     - in
     - 128
     - core_clk
     - Chunk data, byte 0 of the beat in bits 7:0
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - Beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - Marks the final beat of a chunk
   * - ``m_axis_tdata``
     - out
     - 128
     - core_clk
     - LZ4 block bytes, first byte in bits 7:0
   * - ``m_axis_tkeep``
     - out
     - 16
     - core_clk
     - Byte enables; all ones except on the final beat, where the valid bytes
       are the low ones
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - Beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - Downstream ready
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - Final beat of a block
   * - ``m_axis_tuser``
     - out
     - 1
     - core_clk
     - Stored flag, the same on every beat of a block
   * - ``ahb_hclk``
     - in
     - 1
     - ahb_clk
     - AHB clock, 500 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ahb_clk
     - AHB reset, active low, released on an ``ahb_hclk`` edge and used as a
       synchronous reset
   * - ``ahb_hsel``
     - in
     - 1
     - ahb_clk
     - Slave select
   * - ``ahb_haddr``
     - in
     - 32
     - ahb_clk
     - Address; bits 7:2 select the register
   * - ``ahb_htrans``
     - in
     - 2
     - ahb_clk
     - Transfer type; NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - ahb_clk
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ahb_clk
     - Transfer size; ignored, every access is taken as 32 bits
   * - ``ahb_hwdata``
     - in
     - 32
     - ahb_clk
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ahb_clk
     - HREADY of the bus; an address phase is taken when it is high
   * - ``ahb_hreadyout``
     - out
     - 1
     - ahb_clk
     - Always high (no wait states)
   * - ``ahb_hrdata``
     - out
     - 32
     - ahb_clk
     - Read data, in the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ahb_clk
     - Always low (OKAY)
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode; enables the clock gates' test inputs
   * - ``scan_in``
     - in
     - N
     - scan
     - Chain inputs; bits 7:0 are the top's chains, bits 8+4k to 11+4k lane k's
   * - ``scan_out``
     - out
     - N
     - scan
     - Chain outputs, numbered as ``scan_in``; tied low in the RTL and
       connected when the chains are stitched

Input stream
~~~~~~~~~~~~

A chunk is exactly ``LANES * 256`` beats. Beat ``b`` of a chunk goes to lane
``b / 256``, line ``b % 256`` of the lane's window half. The splitter counts
beats. It holds ``s_axis_tready`` low:

* while the core is in reset, and after ``rst_n`` rises until every lane
  reports ``sts_ready`` and the first configuration copy has arrived. This
  takes a few tens of core cycles, and the latency is not fixed, since the
  copy crosses from the AHB clock. No configuration copy is sent while
  ``ahb_hresetn`` is low, so after a core reset ``s_axis_tready`` also waits
  for the AHB reset to end;
* on a final beat (beat ``LANES * 256 - 1``), until the previous chunk's
  compression is in its last cycle, or idle, and the output half of this
  chunk is free. The output half is free at the latest 16 cycles after the
  last beat of the block that used it before (it can be earlier);
* on any beat for lane ``k`` of a chunk whose window half still holds a stored
  chunk that the stitcher has not yet read from lane ``k``.

In every other cycle ``s_axis_tready`` is high. It rises at most two cycles
after the condition that held it low has ended.

Framing errors. A ``tlast`` on a beat other than the final one is an early
end: the partial chunk is discarded, the beat count restarts at 0 with the next
beat, and ``FRAMING_ERRORS`` counts one. A final beat without ``tlast`` is a
missing end: that chunk is discarded (it is not compressed), every following
beat up to and including the next one with ``tlast`` is accepted and
discarded, and ``FRAMING_ERRORS`` counts one. A discarded chunk produces no
output block. In both cases the next chunk starts on the beat after the one
with ``tlast``, so the engine realigns with the host on a chunk boundary.

Output stream
~~~~~~~~~~~~~

Each accepted chunk gives exactly one LZ4 block (the raw block format, with no
frame header, checksum or block size). Its first beat is valid exactly 5,501
cycles after the cycle of the chunk's final input handshake, provided
``m_axis_tready`` has been high for the previous block. Otherwise the first
beat is valid at most 16 cycles after the previous block's last beat, and
never earlier than 5,501 cycles after the final input handshake. Under
backpressure the block waits and no byte is lost; the input is then held off
by the final-beat rule above. The beats of a block can be separated by cycles
with ``m_axis_tvalid`` low, also while ``m_axis_tready`` is high.

Every beat but the last carries 16 bytes. The last beat has ``tlast`` and
``tkeep`` set for its low ``L mod 16`` bytes (all 16 when ``L`` is a multiple
of 16), where ``L`` is the block length. ``tuser`` is 1 on every beat of a
stored block.

A stored block is one literal run of the whole chunk: a token ``0xF0``, then
``(S - 15) / 255`` bytes of ``0xFF`` and one byte of ``(S - 15) % 255``, then the
``S = LANES * 4096`` raw bytes.

Window reads and writes that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each window half of a lane is a single-port memory. Three requesters can meet
on one half in one cycle. The order is fixed:

.. list-table::
   :header-rows: 1

   * - Requests in one cycle on one half
     - Outcome
   * - window write (``wr_``) and stitcher read (``ob_``)
     - Cannot happen: the splitter holds a lane's writes of chunk n+2 until
       the stitcher has read that lane's stored segment of chunk n
   * - window write and crossbar read (``bkq_``)
     - The write is done. The read returns undefined data. This happens only
       for a request of the previous slot, whose response the requesting lane
       discards by its half bit
   * - stitcher read and crossbar read
     - The stitcher read is done, the crossbar read returns undefined data;
       as above, only a previous slot's request can meet a stitcher read

Two lanes requesting the same bank in one cycle are served in round-robin order
by the bank's arbiter at the spine centre. Each lane's requests are served in
the order they were issued, and its responses return in that order. The
ordering between lanes is free.

Registers (AHB-Lite)
--------------------

Every register is 32 bits wide, at a word address given by ``ahb_haddr[7:0]``.
Reads of unmapped addresses return 0, and writes to them and to read-only
registers are ignored. Every transfer completes with no wait state and an OKAY
response, also while the core is in reset. A write takes effect at the end of
its data phase; a read in the following address phase returns the new value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4C5A4331
     - Identification
   * - 0x04
     - ``LANES``
     - RO
     - LANES
     - Number of lanes
   * - 0x08
     - ``SKIP_SHIFT``
     - RW, bits 3:0
     - 5
     - The skip step grows by one after 2^SKIP_SHIFT consecutive misses.
       Bits 31:4 read 0
   * - 0x0C
     - ``CLEAR``
     - WO, bit 0
     - 0
     - Writing 1 clears every counter; reads 0
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - Bit 0 is 1 once the core is out of reset and ready for input (every
       lane ready and a configuration copy received). The input holds do not
       clear it, and it follows a core reset within the crossing time. Bits
       31:1 read 0
   * - 0x20
     - ``CHUNKS_IN``
     - RO
     - 0
     - Chunks accepted for compression
   * - 0x24
     - ``CHUNKS_COMPRESSED``
     - RO
     - 0
     - Blocks sent compressed
   * - 0x28
     - ``STORED_TIMEOUT``
     - RO
     - 0
     - Blocks sent stored because a lane missed its deadline
   * - 0x2C
     - ``STORED_OVERFLOW``
     - RO
     - 0
     - Blocks sent stored because a lane's output overflowed (and no lane
       missed its deadline)
   * - 0x30
     - ``BYTES_IN``
     - RO
     - 0
     - Bytes accepted on ``s_axis``, discarded beats included (wraps at 2^32)
   * - 0x34
     - ``BYTES_OUT``
     - RO
     - 0
     - Bytes sent on ``m_axis`` (wraps at 2^32)
   * - 0x38
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - Early ends and missing ends
   * - 0x3C
     - ``LANE_CYCLES_LAST``
     - RO
     - 0
     - Largest cycle count of any lane for its segment in the last chunk,
       and from release 1.1 that lane's number
   * - 0x40
     - ``LANE_CYCLES_MAX``
     - RO
     - 0
     - Largest such count since the counters were cleared, and from
       release 1.1 its lane's number

Counters are 32 bits wide. Counters saturate at their width where they would
otherwise wrap, except ``BYTES_IN`` and ``BYTES_OUT``.

``CHUNKS_IN`` counts a chunk at its final beat, and ``CHUNKS_COMPRESSED``,
``STORED_TIMEOUT`` and ``STORED_OVERFLOW`` count a block at its last beat.
``LANE_CYCLES_LAST`` and ``LANE_CYCLES_MAX`` are written when the stitcher
takes the chunk's descriptors, after the lane deadline and before the block's
first beat.

``LANE_CYCLES_LAST`` and ``LANE_CYCLES_MAX`` hold a 13-bit cycle count in bits
12:0. From release 1.1 they also give, in bits 18:16, the number of the lane
whose count they hold, so that firmware can tell which segment of a chunk
slowed the lanes. Their other bits read 0. In release 1.0 bits 18:16 read 0 as
well.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Release 1.0
     - Release 1.1
   * - 12:0
     - Cycle count
     - As below
     - As below
   * - 18:16
     - Lane number
     - 0
     - Lane whose count is in bits 12:0
   * - 31:19, 15:13
     - Reserved
     - 0
     - 0

``LANE_CYCLES_LAST`` is written once a chunk, with the largest count of any
lane for that chunk. When two or more lanes share that count, the lowest lane
number is given. ``LANE_CYCLES_MAX`` takes the count and lane of a chunk only
when the count is strictly greater than the one it holds, so a later chunk
with an equal count leaves its lane unchanged. Count and lane are written in
the same core cycle, cleared together and carried in the same snapshot, so a
read never returns the count of one chunk with the lane of another.

A lane that misses the deadline counts to it, 5,484 cycles, in both
registers, so a tie of late lanes gives the lowest lane number.

.. list-table::
   :header-rows: 1

   * - Events that meet (release 1.1)
     - Outcome
   * - Two or more lanes with the largest count of a chunk
     - Bits 18:16 give the lowest of their lane numbers, in both registers
   * - A ``CLEAR`` and the update of a chunk's count in one core cycle
     - The clear wins: both registers read 0 in every bit, and that chunk's
       count and lane are lost
   * - ``rst_n`` asserted in the cycle of an update
     - The reset wins: count and lane both return to 0
   * - A snapshot taken in the cycle of an update
     - The snapshot holds count and lane both from before the update; the
       next snapshot holds both from after it
   * - ``ahb_hresetn`` alone
     - The AHB side's copy reads 0 in both fields until the next snapshot;
       the core keeps its count and lane

Configuration and counter crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration registers live in the AHB domain. A request-acknowledge
handshake runs continuously and carries a copy of the configuration, frozen at
the start of each transfer, to the core. The core takes its copy at the start
of each slot, so a chunk is compressed with one configuration throughout. A
write to ``CLEAR`` is carried once, by the next transfer that starts after it,
and clears the counters when it arrives.

Counters live in the core domain. A second continuous handshake copies all of
them, as one snapshot taken in one core cycle, into the AHB domain. A read
returns the last complete snapshot, so values read in sequence may come from
different snapshots but never from a torn one. A change reaches the other
domain within 12 cycles of ``ahb_hclk``, with no write or read needed.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A register write during a configuration transfer
     - The transfer carries the frozen copy; the write goes with the next
       transfer, which starts at most a few AHB cycles later
   * - Two writes to ``SKIP_SHIFT`` one AHB cycle apart
     - Both are taken in order; the core receives the second value by the
       next complete transfer
   * - A counter read during a snapshot transfer
     - Returns the previous complete snapshot
   * - A ``CLEAR`` write and a counter event in one core cycle
     - The clear wins; the event is lost
   * - A write to ``SKIP_SHIFT`` during a slot
     - Used from the next slot that starts after the copy arrives

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every chunk in flight is dropped, counters return to 0, the core's
       configuration copy returns to the register reset values.
       ``s_axis_tready`` and ``m_axis_tvalid`` are low during reset and
       ``s_axis_tready`` stays low until every lane reports ready and the
       first configuration copy has arrived (section "Input stream"). The
       AHB side keeps working; reads of counters return the last snapshot,
       then zeros. A ``CLEAR`` in flight when ``rst_n`` is asserted can
       arrive after the reset and clear the counters then
   * - ``ahb_hresetn`` alone
     - The registers return to their reset values. The core finishes the
       current chunk with the configuration it sampled at slot start; the reset
       values reach it for the next slot. The core's counters are not
       cleared, but the AHB side's copy of them reads 0 after the reset until
       the next snapshot arrives, at most 16 AHB cycles after the reset ends.
       An access in the first cycle after the reset ends is taken
   * - ``ahb_hresetn`` during a configuration transfer that carries a
       ``CLEAR``
     - The clear can be lost, and the counters keep their counts, or it can
       arrive twice
   * - A ``CLEAR`` written within 15 AHB cycles after ``ahb_hresetn`` rises
     - Carried by the first transfer after it, which starts when the AHB
       side's hold ends (Launet-LZC plan, section "Configuration and counter
       crossings")

Lane partition ports
--------------------

Every lane port is registered inside the lane, with no logic between the port
and its flop. The lane has no parameter. Latencies are given at the lane's
ports, counting cycles between the cycle a value is presented at a port and
the cycle the result is presented at another.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``ctl_reset``
     - in
     - 1
     - Synchronous reset, active high, from the top's reset tree
   * - ``ctl_lane_id``
     - in
     - 3
     - Lane number, a constant at the top
   * - ``ctl_last``
     - in
     - 1
     - High for lane ``LANES - 1``, a constant at the top
   * - ``ctl_start``
     - in
     - 1
     - One-cycle pulse: the slot starts
   * - ``ctl_half``
     - in
     - 1
     - The slot's half (chunk number modulo 2), valid with ``ctl_start``;
       selects window half and output half
   * - ``ctl_stop``
     - in
     - 1
     - One-cycle pulse at the lane deadline: the lane stops all work
   * - ``ctl_skip_shift``
     - in
     - 4
     - Configuration copy, sampled with ``ctl_start``
   * - ``sts_ready``
     - out
     - 1
     - The lane is out of reset
   * - ``sts_done``
     - out
     - 1
     - The lane has finished its own segment and holds its descriptor, all
       but ``ob_skip``; low from ``ctl_start`` until then, and held until the
       next start. It does not wait for the previous lane's handoff
   * - ``sts_cycles``
     - out
     - 13
     - Cycles from ``ctl_start`` to done (or to ``ctl_stop``), saturating
   * - ``wr_valid``
     - in
     - 1
     - Window write
   * - ``wr_half``
     - in
     - 1
     - Window half written
   * - ``wr_line``
     - in
     - 8
     - Line of the lane's segment
   * - ``wr_data``
     - in
     - 128
     - 16 bytes, byte 0 in bits 7:0
   * - ``xrq_valid``
     - out
     - 1
     - Crossbar read request (request register, cycle 0)
   * - ``xrq_half``
     - out
     - 1
     - Window half of the request (the slot's half)
   * - ``xrq_addr``
     - out
     - 15
     - Chunk byte address; the bank returns the aligned line holding it
   * - ``xrs_credit``
     - in
     - 1
     - One request of this lane has left its queue at the spine; the lane may
       have at most 8 requests without a returned credit
   * - ``xrs_valid``
     - in
     - 1
     - Response, in request order; 8 cycles after the request without
       contention
   * - ``xrs_waited``
     - in
     - 1
     - The request waited at the spine (a queue or a bank conflict); a
       response with it low was uncontended
   * - ``xrs_half``
     - in
     - 1
     - The request's half, returned
   * - ``xrs_data``
     - in
     - 128
     - The aligned line
   * - ``bkq_valid``
     - in
     - 1
     - Read of this lane's bank by the crossbar
   * - ``bkq_half``
     - in
     - 1
     - Window half
   * - ``bkq_line``
     - in
     - 8
     - Line
   * - ``bkr_valid``
     - out
     - 1
     - Read data, 3 cycles after ``bkq_valid``
   * - ``bkr_half``
     - out
     - 1
     - The request's half, returned
   * - ``bkr_data``
     - out
     - 128
     - The line
   * - ``ho_valid``
     - out
     - 1
     - Handoff to the next lane; high from the cycle after the count stops
       until the next start
   * - ``ho_over``
     - out
     - 7
     - ``h`` minus the segment end (0 to 64)
   * - ``hi_valid``
     - in
     - 1
     - Handoff from the previous lane (tied high for lane 0)
   * - ``hi_over``
     - in
     - 7
     - The previous lane's ``ho_over`` (tied 0 for lane 0)
   * - ``ob_rd_valid``
     - in
     - 1
     - Stitcher read
   * - ``ob_rd_window``
     - in
     - 1
     - 1 reads the window half (stored data), 0 the output half
   * - ``ob_rd_half``
     - in
     - 1
     - Half
   * - ``ob_rd_line``
     - in
     - 8
     - Line
   * - ``ob_rd_data``
     - out
     - 128
     - The line, 3 cycles after ``ob_rd_valid``
   * - ``ob_skip``
     - out
     - 7
     - Leading bytes the stitcher drops (the lane's ``hi_over``), valid two
       cycles after ``hi_valid`` rises
   * - ``ob_nomatch``
     - out
     - 1
     - The lane found no match
   * - ``ob_lead_len``
     - out
     - 13
     - Leading literals written at output byte 0 (4,096 with no match)
   * - ``ob_first_off``
     - out
     - 12
     - Offset of the first match; 0 when the lane has no match
   * - ``ob_first_len``
     - out
     - 13
     - Length of the first match; 0 when the lane has no match
   * - ``ob_body_len``
     - out
     - 13
     - Encoded body bytes after the leading literals; 0 when the lane has no
       match
   * - ``ob_trail_len``
     - out
     - 13
     - Trailing literals after the body; 0 when the lane has no match
   * - ``ob_overflow``
     - out
     - 1
     - Leading literals, body and trailing literals exceed 4,096 bytes
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``
     - in
     - 4
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - Chain outputs, tied low in the RTL

The descriptor outputs (``ob_*`` other than ``ob_rd_data`` and ``ob_skip``),
``ho_*`` and ``sts_cycles`` are stable from ``sts_done`` until the next
``ctl_start``. With
``ob_nomatch`` high the stitcher ignores the first match, body and trailing
lengths.

The handoff chain has one register stage at the top (``lzc_handoff``). The
``hi_*`` inputs of lane ``k + 1`` follow the ``ho_*`` outputs of lane ``k``
one cycle later. The stitcher reads ``ob_skip`` at slot cycle 5,488 or later,
except for the first lane with a match, whose skip is 0.
