Launet-LZC plan
===============

Launet-LZC is one of the two LZ4 engines of the storage-array controller. It
takes chunks of ``LANES`` x 4 KB on a 128-bit AXI4-Stream input, compresses
each into one LZ4 block and sends the block on a 128-bit AXI4-Stream output.
The lanes work on one chunk at once, each on its own 4 KB segment, and are
copies of the hardened partition ``lzc_lane`` under the top ``lzc_top``. The
plan called for eight lanes and accepted six to eight. The design is built
with seven, so a chunk is 28 KB (1,792 beats). The process is
ASAP7 and the core clock is 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C, or
1.15 GHz (0.870 ns) in the faster grade of release 1.2 (section `The 1.15 GHz
grade`_). Releases 1.3 to 1.5 build the engine with eight lanes in the same
die (section `The eight-lane derivative`_), releases 1.4 and 1.5 from the
repaired RTL below.

Ports, registers and the order of requests that meet are in the interface
notes (Launet-LZC interface). This note is the specification of the function,
the structure and the budgets.

Status
------

The RTL is frozen at commit cf54f95. A later change to the RTL needs a reason
from a run record, a review finding or a failing test, and the commit that
makes it says which. One such change followed (commit aebd43f): the stitch
plan's writes at a variable lane index became loops over the lanes, because
the sign-off mutants check could not mutate that module as written (run
record mutants-top). Synthesis gives the same netlist, byte for byte.

Three faults seen at the top's ports then changed the RTL (run record
rtl-repairs): the lane's use of its crossbar port on data with many matches
(section `Throughput`_), the deadline decision (section `Chunk pipeline`_) and
both crossings after a reset of one domain alone (section `Configuration and
counter crossings`_). Releases 1.0 to 1.3 carry all three. Release 1.4 is the
eight-lane engine built from the repaired RTL, with a new layout of both
levels in the same outlines. One more change, to the stitch plan's hold on the
output halves (section `Chunk pipeline`_), restored at eight lanes the final
beat taken in the previous slot's last cycle. Release 1.5 has it, with a new
layout of the top and release 1.4's lane.

At the freeze ``LANES`` is 7, chosen from the first synthesis (section `Cells
and lane count`_). The lane outline that gives the planned 52% utilization on
the frozen netlist is a die of 169.722 x 150.93 µm with a core of
167.562 x 148.77 µm, 51.99% placed on run lane-15. The top's die follows
from it, 718.902 x 382.05 µm (274,657 µm²) from run top-19 on. The engine
comes to 239,447 cells at the synthesis of the frozen RTL, 7% over the
224,000 of the plan. This is the count's open issue. The design is neither
padded nor cut to reach the figure.

Chunk pipeline
--------------

Every chunk passes three stages, and each stage holds at most one chunk.

.. list-table::
   :header-rows: 1

   * - Stage
     - What happens
     - Memory held
   * - LOAD
     - Beats are written into window half W of the lane that owns the segment
     - Window half W
   * - COMPRESS
     - All lanes compress for exactly 5,500 cycles (the slot)
     - Window half W, output half O
   * - DRAIN
     - The stitcher sends the block on ``m_axis``
     - Output half O, and window half W if stored

Chunk ``n`` uses window half and output half ``n mod 2`` (the slot's half).
COMPRESS starts in the cycle after the chunk's final input beat and lasts 5,500
cycles. The lanes must be done by the lane deadline, slot cycle 5,484; the last
16 cycles of the slot let the stitcher read the descriptors and prepare the
first token, so that the block starts exactly 5,501 cycles after the final beat.

A chunk is sent stored when a lane is not done at the deadline or when a lane's
output overflows its 4 KB output half. Its raw bytes are then read from window
half W during DRAIN.

A lane counts the cycles of its own segment from ``ctl_start``. It is in time
when its count stops at 5,483 or less. A lane still running at slot cycle
5,484 is stopped by ``ctl_stop`` and counts 5,484, so a chunk is stored for
lateness only when a lane counts 5,484. The decision does not wait for the
handoff. A lane's done flag reports its own segment alone and reaches the top
three cycles after its count stops, so the stitcher takes the done, no-match
and overflow flags at slot cycle 5,486. The handoff leaves a lane one cycle
after its count stops, and every ``ob_skip`` is at the top by slot cycle
5,488. The descriptor fetch reads the first lane with a match at 5,487 with a
skip of 0, since the lanes before it have no match, and the others from 5,488.
The first token is ready at slot cycle 5,498, one cycle before it is needed.
Both output halves are held for the splitter while the fetch reads the lane
ports, up to slot cycle ``5,486 + LANES``, because the next slot start replaces
what those ports show. The splitter's ready for the slot's last cycle is then
free with one cycle to spare at eight lanes, so a final beat that waits for
the slot is taken in its last cycle and chunks at full rate are accepted
exactly 5,500 cycles apart.

Search and encoding rules
-------------------------

These rules decide every output byte. They depend only on the chunk's data and
on ``SKIP_SHIFT``, never on timing, except that a lane that misses its deadline
makes the block stored. The reference model follows them to the bit.

Notation. ``N = LANES * 4096`` is the chunk size. Lane ``k`` owns the segment
``[S, E)`` with ``S = 4096 k`` and ``E = S + 4096``. Positions are chunk byte
addresses. ``byte(x)`` is chunk byte ``x``.

Hasher
~~~~~~

The hasher visits positions ``p_0 = S``, ``p_(i+1) = p_i + step_i`` while
``p_i <= E - 4``. For each visited position it forms the 32-bit little-endian
word ``w = byte(p) | byte(p+1) << 8 | byte(p+2) << 16 | byte(p+3) << 24`` and the
hash ``h = ((w * 2654435761) mod 2^32) >> 20`` (12 bits). Hash bits 7:0 select
the bucket and bits 11:8 are the tag.

Skip step. The step starts at 1. A miss counter and the step are updated from
the results of visited positions in visit order, with a lag of 8 positions:
``step_i`` is the step after the results of positions ``0`` to ``i - 8`` have
been applied (none for ``i < 8``). Applying a hit sets the counter to 0 and the
step to 1. Applying a miss increments the counter; when it reaches
``2^SKIP_SHIFT`` it returns to 0 and the step grows by one, up to 16. The lag
lets the hasher keep one position a cycle in flight while the bucket results
come back.

Hash table
~~~~~~~~~~

The table has 256 buckets of 4 ways. A way holds a 4-bit tag and a 12-bit
segment offset (position minus ``S``). Each bucket has a fill count from 0 to 4;
ways at or beyond the count are empty. At slot start every count is 0.

For each visited position, in visit order, the bucket is read and then updated:

* The candidate is the way of lowest index, below the fill count, whose tag
  equals the position's tag. If there is one, the position is a hit and
  ``(p, c)`` goes to the extender, ``c`` being ``S`` plus the way's offset.
  Otherwise it is a miss.
* The position is inserted as way 0, the other ways move down by one (way 3 is
  lost) and the fill count grows by one, up to 4. This happens for hits and
  misses alike.

A bucket is one 64-bit row, way ``j`` in bits ``16j+15:16j`` as
``{tag, offset}``. Hash bit 0 selects one of the two 128x64 macros and bits 7:1
the row.

Match extender
~~~~~~~~~~~~~~

The extender takes the ``(p, c)`` pairs in visit order and keeps ``cover``, the
end of the last accepted match, which starts at ``S + 64``. A pair is dropped
when ``p < cover``, ``p > N - 12`` or ``c >= p``. Otherwise the match length is
the largest ``L`` with ``byte(c + j) = byte(p + j)`` for every ``j < L``, and
``p + L <= min(E + 64, N - 5)``. A match with ``L < 4`` is dropped. An accepted
match sets ``cover = p + L`` and goes to the encoder with offset ``p - c`` and
length ``L``.

The first 64 bytes of every segment start no match, and no match extends more
than 64 bytes past its segment end. So the end of the previous lane's last
match always falls inside the leading literals of the next lane (section
`Lane boundaries and handoff`_).

Search pipeline
~~~~~~~~~~~~~~~

The rules above are stated in visit order, and the lane keeps that order while
its units run at their own pace. The hasher runs ahead of the extender. Every
hit leaves the bucket loop as a ``(p, c)`` entry on an ordered queue, and the
extender resolves the entries in the order they were written. An entry with
``p < cover`` lies inside a confirmed match and is dropped without a window
read.

A check takes about 13 cycles from the read to its result, and on data with
many short matches about three matches lie in that span, so the extender reads
ahead of the resolved cover. It dispatches every queued entry at or past the
cover, with up to 16 checks in flight, each in a slot. An entry at the same
distance as the last dispatched one, and within the bytes that its compare
covers, is resolved from that compare instead. A dispatched entry that an
older match then covers is dropped when it reaches the resolver, at once if it
still waits for its second line. While an extension runs, the scan drops the
entries below the bytes already confirmed and dispatches the others.

The hasher never moves back. It does not restart at the end of a match, so
positions inside a match are visited and inserted like any other, and their
hits are the entries that the extender drops. The skip step uses the table's
own hits and misses with a lag of 8 positions, never the extender's result.
The visited positions and the table contents therefore follow from the data
and ``SKIP_SHIFT`` alone, and the extender sees the same entries in the same
order in every run.

A full queue stalls the hasher, and a contended or late window read stalls the
extender. A stall changes when a result appears, never what it is. The only
outcome that depends on timing is a lane that is not done at the deadline,
which makes the block stored.

Sequence encoder
~~~~~~~~~~~~~~~~

Let the accepted matches of a lane be ``(p_1, L_1)`` to ``(p_m, L_m)`` in order,
with ``e_j = p_j + L_j``. The lane writes its output half as a packed byte
stream starting at byte 0:

* Leading literals: bytes ``[S, p_1)`` raw, or the whole segment when
  ``m = 0``.
* Body: for ``j = 2`` to ``m`` one LZ4 sequence with the literals
  ``[e_(j-1), p_j)``, offset ``p_j - c_j`` and length ``L_j``. A sequence is a
  token (literal count, capped at 15, in bits 7:4 and ``L - 4``, capped at 15,
  in bits 3:0), the literal count's extension bytes when it is 15 or more
  (``0xFF`` while 255 or more remains, then the rest), the literals, the offset
  in two bytes little-endian, and the length's extension bytes the same way.
* Trailing literals: bytes ``[e_m, E)`` raw when ``e_m < E``.

The descriptor gives ``lead_len = p_1 - S`` (4,096 when ``m = 0``), ``nomatch``,
the first match's offset and length, ``body_len``, ``trail_len`` and
``overflow`` (``lead_len + body_len + trail_len > 4096``; bytes past 4,096 are
not written). The lane hands ``h = max(e_m, E)`` to the next lane as
``h - E``; the next lane reports it as ``skip``, the number of its leading
bytes that the stitcher drops. Lane 0's skip is 0.

Stitching
~~~~~~~~~

The stitcher builds the block from the descriptors in lane order. It keeps a
pending literal run, a list of byte ranges of output halves.

* A lane with no match adds bytes ``[skip, 4096)`` of its output half.
* A lane with matches adds bytes ``[skip, lead_len)``, then writes one
  sequence: the token and literal extension for the whole pending length, the
  pending literals lane by lane, the first match's offset and length
  extension. It then copies the body verbatim, and the pending run becomes the
  trailing literals ``[lead_len + body_len, lead_len + body_len + trail_len)``.
* After the last lane the pending run is written as the final sequence, a
  token with a match nibble of 0, the extension and the literals.

A stored block is the final sequence alone, over the whole chunk from the
window.

Crossbar
--------

Every window read of a lane goes through the top crossbar, its own bank
included, so every bank is read with the same latency. A request carries a 15-bit chunk byte address and the slot's half
bit. The bank returns the aligned 16-byte line, and the lane rotates it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the read is
   * - 0
     - Request register in the lane (``xrq_*``)
   * - 1
     - Spine register at the lane's column
   * - 2
     - Queue, arbiter and grant register at the spine centre
   * - 3
     - Request register in the bank's lane (``bkq_*``)
   * - 4
     - SRAM access
   * - 5
     - Read-data register in the bank's lane (``bkr_*``)
   * - 6
     - Spine register at the bank's column
   * - 7
     - Return multiplexer and register at the spine centre
   * - 8
     - Spine register at the requester's column
   * - 9
     - Response register in the requesting lane (``xrs_*``)
   * - 10
     - Rotated bytes registered at the comparator

Each lane has a queue of 8 requests at the spine centre and 8 credits. An
uncontended request passes its empty queue in cycle 2. Each bank grants one
request a cycle, round-robin over the lanes whose queue head addresses it, and a
lane's queue is served in order, so a lane's responses return in request order.
The return select of cycle 7 is the grant of cycle 2 delayed by five cycles.
A request whose half differs from the current slot's is dropped from its queue
(its credit is returned), and the lane discards a response whose half differs
from its slot's. No read of one slot is ever taken as an answer in the next.

The distance and delay of each stage are derived in `Sizes and budgets`_. An
assertion in the RTL fails any run in which an uncontended read takes more than
10 cycles from request to comparator.

Lane units and memories
-----------------------

Each lane (``lzc_lane``) holds four units and ten macros. The units work on
the lane's own segment from ``ctl_start`` until the segment is done or
``ctl_stop`` arrives at the lane deadline.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Hasher
     - Streams the segment as 16-byte lines through the lane's crossbar port,
       hashes the 4-byte sequence at each visited position and steps by the
       skip step, one position a cycle
   * - Hash table
     - Reads the bucket of each position, compares the tags and writes the
       bucket back with the position inserted, one position a cycle. It also
       holds the 256 fill counts (768 flops) and the bypass register
   * - Match extender
     - Takes the hit queue in order, reads the candidate and current lines
       through the crossbar and extends a match, comparing 16 bytes a cycle
   * - Sequence encoder
     - Reads each literal run again through the crossbar once its closing
       match is known, writes the sequences into the output half in order and
       keeps the descriptor

Every window read of the lane uses its one crossbar port, which issues at most
one request a cycle. The hasher stream, the candidate and extension reads and
the literal re-reads share it. The output macros have no write mask, so the
encoder writes every byte once and in order. It cannot write a token before it
knows the literal count, and this is why a literal run is read again from the
window rather than held.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
   * - Window, two halves of 4 KB
     - ``fakeram_256x64``, single port
     - 4
     - A half is two macros at one row address, 256 lines of 16 bytes, with
       bits 63:0 in the first and bits 127:64 in the second
   * - Output buffer, two halves of 4 KB
     - ``fakeram_256x64``, single port
     - 4
     - As the window
   * - Hash table
     - ``fakeregfile_128x64``, one read and one write port
     - 2
     - One bucket a row. Hash bit 0 selects the macro and bits 7:1 the row

A lane holds eight single-port and two 1R1W macros, so the seven lanes hold 70
(56 single-port and 14 1R1W).
Each macro sits behind its wrapper (``lzc_sram_sp_256x64``,
``lzc_sram_1r1w_128x64``). The window halves take writes from the splitter
(``wr_``), crossbar reads (``bkq_``, ``bkr_``) and stored-data reads of the
stitcher (``ob_``). The outcome when these meet is given in the interface notes
(Launet-LZC interface, section "Window reads and writes that meet").

Bucket loop
~~~~~~~~~~~

The read, tag compare and write-back of one position form a loop that extra
stages cannot split, because the next position may fall in the same bucket.
A 1R1W macro that writes the bucket of position ``i`` at the edge where it
reads the bucket of position ``i + 1`` returns the old row. When both positions
have the same bucket, the bypass register supplies the written row instead of
the SRAM data. One level of bypass is enough, since the write of position
``i`` has completed by the edge at which position ``i + 2`` is read.

.. list-table::
   :header-rows: 1

   * - Part of the 943 ps cycle
     - ps
   * - Setup uncertainty
     - 28
   * - SRAM read, clock to data
     - 218
   * - SRAM write data setup
     - 50
   * - Left for the macro select, bypass multiplexer, tag compare, way
       select, inserted row and wires
     - 647

The SRAM figures come from the macro's typical view, which is the only one
the kit has, so the 647 ps is an estimate. Nothing in the loop waits on the
window. A hit leaves the loop into the queue, and the extender's result never
returns into it. The slot-start pulse clears the fill counts, the bypass
register and any write-back in flight, so no entry of the previous chunk is
seen.

Skip step
~~~~~~~~~

The step rule is in section `Hasher`_. With ``SKIP_SHIFT`` at its reset value of
5, the step grows by one after every 32 consecutive misses, up to 16, and
returns to 1 on a hit. The lag of 8 positions lets the hasher issue one
position a cycle while the results of the last eight are still in the loop.

Lane boundaries and handoff
---------------------------

A lane searches positions of its own segment only, and its table holds only
those positions, so every candidate lies in the lane's own bank. A match may
run past the segment end into the next bank, by at most 64 bytes. When the
lane is done it hands ``h = max(e_m, E)`` to the next lane as ``h - E`` on
``ho_over`` (0 to 64).

The 64-byte margin makes the handoff safe without any exchange between lanes
during the search. The next lane owns ``[E, E + 4096)`` and its ``cover``
starts at ``E + 64``, so its first match starts at ``E + 64`` or later. Since
``h <= E + 64``, the bytes ``[E, h)`` always lie inside its leading literals,
which are the whole segment when it has no match. Those bytes were already
encoded by the previous lane's match, and the stitcher drops them as the next
lane's ``skip``. The lanes therefore search in parallel, and the handoff is
read only after the deadline.

The margin costs each segment the matches that would start in its first 64
bytes, at most 64 of 4,096 positions. Lane 0 follows the same rule, and its
``hi_`` inputs are tied (``hi_valid`` 1, ``hi_over`` 0). The last lane's
matches end by ``N - 5``, so its handoff is always 0 and is not used.

Top
---

The top (``lzc_top``) holds ``LANES`` copies of the lane, ``u_lane0`` to
``u_lane6`` at seven lanes, and the logic between them, all of it in the
spine. It holds no macro.

.. list-table::
   :header-rows: 1

   * - Part
     - Work
   * - Splitter
     - Counts beats, writes each beat into its lane's window half over one
       write bus shared by the lanes, holds ``s_axis_tready`` by the rules of
       the interface notes (section "Input stream") and detects framing errors
   * - Slot control
     - Starts the slot (``ctl_start``, ``ctl_half``) in the cycle after a
       chunk's final beat, pulses ``ctl_stop`` at slot cycle 5,484 and marks
       the chunk stored when a lane is not done or has overflowed
   * - Crossbar
     - A register at each lane's column, the request queues, the arbiter of
       each bank, the grant delay and the return multiplexers at the spine
       centre (section `Crossbar`_)
   * - Handoff chain
     - Registers ``ho_`` of lane ``k`` once at the top (``lzc_handoff``) and
       drives ``hi_`` of lane ``k + 1`` from that register, between
       neighbouring lanes
   * - Stitcher
     - Reads the descriptors after the deadline, builds the block by the rules
       of section `Stitching`_, reads output halves or stored window halves
       through ``ob_`` and drives ``m_axis``
   * - Register file
     - The AHB-Lite slave and its registers, in the AHB domain, with no wait
       state
   * - Counters
     - The counters of the interface notes, in the core domain, fed by the
       splitter, the slot control, the stitcher and each lane's
       ``sts_cycles``
   * - Crossings
     - Two continuous handshakes, the configuration copy to the core and the
       counter snapshot to the AHB domain
   * - Reset logic
     - The ``rst_n`` synchronizer and the registered reset tree to the lanes
       (section `Clocks, resets and modes`_)

Configuration and counter crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers live in the AHB domain and the counters in the
core domain. Each crossing is a request-acknowledge handshake that restarts as
soon as it completes, so neither side waits on the other and neither needs a
register access to move. The sender freezes its data in a holding register
before it raises the request and keeps it until the acknowledge returns. Only
the request and the acknowledge pass through two-flop synchronizers, which sit
behind a wrapper like the SRAMs and clock gates.

The held data is not synchronized. Its paths between the clocks are bounded to
one core period (0.943 ns), because the request reaches the receiving side
through two synchronizer flops, at least two of its cycles after the data was
frozen. What is seen at the registers, and the order of writes, reads and
events that meet, is given in the interface notes (section "Configuration and
counter crossings").

The request, the two synchronizer flops, the acknowledge and the two flops
back form a loop with one toggle in flight. A reset of one side alone forces
that side's node of the loop and can add two more toggles, which would then
circulate for ever and let the receiver take the held data while it is
rewritten. Each side therefore holds its own node (the sender its request, the
receiver its acknowledge) at 0 through its reset and for 15 of its own cycles
after it. A held node absorbs toggles in pairs and leaves exactly one. Every
toggle in flight reaches the held node within four cycles of the other clock
and three of its own, which is 10.8 ns in ``func`` mode and 70 ns in
``shift`` mode. The hold lasts at least 15.1 ns on the core side and 32 ns on
the AHB side (150 and 160 ns in ``shift`` mode). The sender writes its held
copy only when a transfer starts, and the copy has no reset, so a copy that the
receiver is taking never changes, not even across the sender's reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - ``func`` mode
     - ``shift`` mode
   * - ``core_clk``
     - ``clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
   * - ``ahb_clk``
     - ``ahb_hclk``
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``
     - 10 ns

* Uncertainty is 28 ps for setup and 8 ps for hold on every clock. Setup is
  signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
  extracted parasitics.
* No clock is generated or divided inside the engine, and none leaves it.
* The lane has its clock pin on its spine edge. The top's tree drives the lane
  clock pins and its own flops, balanced against the insertion delay of the
  routed lane, so that the core-domain skew over every flop and SRAM clock pin
  of both levels stays within 100 ps.
* ``func`` mode holds ``scan_en`` and ``scan_mode`` at 0 and ``shift`` mode
  holds both at 1, by case analysis.

Resets
~~~~~~

* ``rst_n`` resets the core domain. It is asserted asynchronously and
  released through a two-flop synchronizer at the top. A registered tree then
  carries it to the top's core logic and, as ``ctl_reset``, to every lane,
  with the same number of stages to every lane. ``clk`` must run while
  ``rst_n`` is low for the reset to reach the lanes, and ``rst_n`` must stay
  low across at least one rising edge. After a shorter pulse the stream ports
  reopen one edge before the reset tree has reset the logic behind them.
* ``ahb_hresetn`` resets the AHB domain. AHB-Lite releases it on an
  ``ahb_hclk`` edge, so it is used as a synchronous reset and timed like the
  other AHB inputs, and an access in the first cycle after it rises is taken.
* The synchronizer's two flops are the only flops with an asynchronous reset.
  Every other flop has a synchronous reset or none, because ASAP7 has no scan
  flop with an asynchronous reset.
* After a reset of one domain alone, both crossings restart when that side's
  15-cycle hold ends (section `Configuration and counter crossings`_).

Each reset can be asserted alone, in the middle of traffic. The outcome of
each is given in the interface notes (section "Resets"). In short, a core reset
alone drops every chunk in flight and holds ``s_axis_tready`` and
``m_axis_tvalid`` low. ``s_axis_tready`` rises only when every lane reports
``sts_ready`` and the first configuration copy has arrived, so no port takes a
transfer while the logic behind it is in reset. An assertion fails any window
write to a lane in reset. An AHB reset alone returns the registers to their
reset values, and the core finishes the current chunk with the configuration
it sampled.

Scan
~~~~

* The design is full scan. Each lane has four chains and the top has eight,
  and each chain lies in one clock domain.
* ``scan_in`` and ``scan_out`` are ``4 * LANES + 8`` bits wide at the top (36
  at seven lanes). Bits 7:0 are the top's chains and bits ``8 + 4k`` to
  ``11 + 4k`` those of lane ``k``. The scan ports are declared in the RTL,
  with ``scan_out`` tied low until the chains are stitched after placement.
* The reset synchronizer's flops stay off the chains, since they have no scan
  equivalent.
* Clock gates are ``ICGx1`` cells behind ``lzc_clock_gate``, with the test
  enable on ``scan_mode``. Every gate is therefore open whenever
  ``scan_mode`` is 1.

Floorplan
---------

The top's die is 718.902 x 382.05 µm, about twice as wide as it is tall. The
lanes stand in two rows around a spine 69.93 µm high, four in the upper row
and three in the lower. Lanes 0 to 3 sit in the upper row from west to east
and lanes 4 to 6 in the lower row from east to west, so every handoff goes to
a neighbour, lane 3 to lane 4 across the east end of the spine. The lower row
is mirrored about the x axis, so every lane faces the spine with its pin
edge. The channels between lanes are 9.99 to 10.04 µm wide.

The lower row's west place, left free by the seventh lane, holds the splitter
beside the ``s_axis`` pins and the AHB block (register file, counters and both
crossings). The AHB pins stand on the north edge over the channel between
lanes 0 and 1, which leads down to that block. The crossbar sits at the spine
centre, with its column registers beside each lane's crossbar pins, and the
stitcher at the east end beside the ``m_axis`` pins. The stitcher's region
keeps 12 µm clear of both lane pin edges, so that wires and buffers to the
eastern lanes and the ports can pass it. This arrangement was kept on
run top-08, after the trials of run top-06 showed that an AHB block at the
spine centre and a stitcher region over the whole spine height crowded the
lane pin edges.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``s_axis_*``
     - West, beside the lower row's free place, just below the spine
   * - ``scan_in``
     - West, within the spine's height
   * - ``m_axis_*``, ``scan_out``
     - East, within the spine's height
   * - ``ahb_*``
     - North, over the channel between lanes 0 and 1
   * - ``rst_n``, ``scan_en``, ``scan_mode``
     - North, over the centre
   * - ``clk``
     - North, at the centre, so that the tree runs down the centre channel
       to the middle of the spine
   * - Every lane port
     - The lane's spine-facing edge (its south edge, as drawn)

Lane arrangement
~~~~~~~~~~~~~~~~

In its own frame the lane has every pin on its south edge. The crossbar ports,
the rotators, the comparators and the bank read path sit in a band along that
edge. The window macros stand in two columns at the west and east edges, next
to the band, two macros high on each side. The low words (bits 63:0) of both
window halves sit in the west column and the high words in the east, so each
half of a data bus stays on the side of its macros. The output-buffer macros
stand along the far (north) edge, with the encoder below them, and the
hash-table macros sit in the middle beside the hasher.

The macros have all their signal pins on one long edge, on M4. Every macro is
oriented so that this edge faces the logic it serves, and the west column is
mirrored about the y axis for this.

Utilization is the standard-cell area (scan flops, taps and endcaps included)
plus the macro area, over the core area, measured on the placed database
before clock-tree synthesis. The lane's outline was set to give 52% (section
`Lane area and outline`_).

Power and layers
----------------

* Lanes route signals and supplies on M1 to M6, with M1 and M2 rails and M5
  and M6 straps, and have their supply pins on M6. The macros' supply pins are
  M4 stripes across their width, which the M5 straps cross.
* The top routes signals on M1 to M7. Over a lane only M7 is free, and it
  carries the top's signals and the straps that join the lanes' M6 pins.
* An M8 and M9 mesh covers the whole die: 2 µm M9 straps (the widest the
  rules allow) alternating VDD and VSS every 3 µm, and 1.7 µm M8 straps every
  2.7 µm. Over each lane, M7 straps of each rail stand every 2.7 µm across the
  lane's M6 pins; over the spine, every 10.8 µm. Its supply sources are the
  M9 straps under the bumps, which stand on a 50 µm pitch for each rail, VDD
  and VSS alternating 25 µm apart in a checkerboard out to 12 µm from the die
  edge. Each bump is taken as five points along each strap of its rail under
  its 16 µm pad, not one, since a single point concentrates the current of a
  bump and overstates the drop. The top's grid script writes these points
  into the sign-off configuration as its power sources (1,280 for VDD and
  1,155 for VSS on the drawn die).
* The static IR-drop budget is 2.5% for each rail (15.8 mV at 0.63 V). A cell
  in a lane sees the top's drop at the lane's M6 pins plus the lane's own, so
  the drops of the two levels add. The lane gets 0.8% (5.0 mV) and the top 1.7%
  (10.7 mV).
* Static IR is analysed with 1.8 mW for each single-port macro and 2.4 mW for
  each 1R1W macro, and the standard cells at the workload's activity.

Sizes and budgets
-----------------

The figures in this section are first estimates, derived here from the plan
to show the margins. Each part ends with the measured figures and the runs
that made them, and where a measured figure differs from an estimate, the
measured figure holds. Every figure through an SRAM rests on the macros'
typical-only view and is an estimate.

Cells and lane count
~~~~~~~~~~~~~~~~~~~~

The estimates are 26,000 cells a lane and 16,000 at the top, and each level
must come within 1.5 times its estimate at synthesis. ``LANES`` is chosen after
the first synthesis as the count from 6 to 8 that brings the whole engine
nearest 224,000 cells, and the record of that synthesis is kept in runs/.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells at the estimates
     - Macros
     - Scan chains
   * - 8
     - 224,000
     - 80
     - 40
   * - 7
     - 198,000
     - 70
     - 36
   * - 6
     - 172,000
     - 60
     - 32

With the top at 16,000 cells, eight lanes stay nearest up to about 27,700
cells a lane, seven up to 32,000, and six above that.

The first synthesis of both levels at full size (the synthesis record in
runs/) gave these counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - 1.5 times the estimate
     - Synthesized
     - Sign-off limit
   * - ``lzc_lane``
     - 26,000
     - 39,000
     - 29,822 (12,386 registers)
     - 52,000
   * - ``lzc_top``, seven lanes
     - 16,000
     - 24,000
     - 30,306
     - 32,000
   * - Engine, seven lanes
     - 198,000
     - none
     - 239,060
     - none

Seven lanes bring the engine nearest 224,000 cells, so ``LANES`` is 7, with
the engine 15,060 cells (7%) over. The lane is 15% over its estimate, mostly
the hit queue, which carries the current 16 bytes with each pair. The top is
about 1.9 times its estimate, mostly the crossbar's request queues and the
128-bit spine registers of each lane, and it misses the 1.5 times budget of
24,000. The design is neither padded nor cut to reach these figures. At RTL
749749b the top synthesized to 30,693 cells (run top-06).

The crossbar alone holds about 4,400 flops at eight lanes. These are the
column registers of cycles 1, 6 and 8 (about 280 bits a lane), the return
registers of cycle 7 (131 bits a lane), the grant registers and the eight
queues of 8 requests of 16 bits (1,024 flops). This is about a quarter of the
top's estimate.

Lane area and outline
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (µm²)
   * - Standard cells, 26,000 at about 0.16 µm² each (estimate)
     - 4,200
   * - Eight ``fakeram_256x64`` at 16.72 × 42.0 µm
     - 5,618
   * - Two ``fakeregfile_128x64`` at 8.36 × 33.6 µm
     - 562
   * - Cells and macros
     - 10,380
   * - Core at 52% utilization (10,380 / 0.52)
     - 19,960
   * - Core drawn, 150 × 133 µm
     - 19,950

The two window columns take 2 × 16.7 µm of the width and 84 µm of the height.
The four output macros standing side by side take 67 µm of the 117 µm between
the columns, 42 µm deep. The macros cover 31% of the core, and the cells fill
about 30% of what is left, so the lane's crowding is at the spine-edge band
rather than in its area.

The lane as built is larger than this estimate. It synthesized to 29,822
cells, and placed on run lane-14 its cells take 6,785.4 µm², taps, end caps
and scan flops included, beside 6,179.7 µm² of macros. At 52% that asks for
a core of 24,933 µm². Drawn at the aspect ratio of the first outline, it is
3,103 sites by 551 rows, a core of 167.562 x 148.77 µm (24,928 µm²) inside a
1.08 µm margin, and a die of 169.722 x 150.93 µm (25,616 µm²). Placed on run
lane-15, before the clock tree, it measures 51.99% by the floorplan check,
which holds the target within half a point. The outline of runs lane-03 to
lane-14 (core 165.834 x 147.15 µm) measured 53.1% on the frozen netlist.

Die, channels and spine
~~~~~~~~~~~~~~~~~~~~~~~

* Width. Four lanes of 150 µm, three channels of 10 µm and an edge margin of
  5 µm on each side give 640 µm.
* Height. Two lanes of 133 µm, the 70 µm spine and the two edge margins give
  346 µm, about 350 µm. The die is about 1.83 to 1. The lane's own boundary
  margin adds a few micrometres to both figures.
* Channels. They are 10 µm wide, within the 12 µm limit. Since every lane pin
  lies on the spine edge, the channels carry no lane signal. Only the centre
  channel carries wires, the AHB bus and the clock (about 80), against about
  640 vertical tracks on M3, M5 and M7 in 10 µm.
* Spine. The spine holds the top's 16,000 cells (about 2,600 µm²) in
  44,000 µm², so its height is set by wires, not cells.

The drawn die is 718.902 x 382.05 µm (274,657 µm², within the 276,000 µm²
of the specification), with channels of 9.99 to 10.04 µm and a spine of
69.93 µm (own channel check on run top-21). It follows from the lane's
abstract: four lanes of 169.722 µm, three channels of 10 µm and a margin of
5 µm on each side give the width, and two lanes of 150.93 µm, the spine and
the margins give the height, each rounded up to the placement grid. It is
wider and taller than the estimate because the lane is, and seven lanes keep
the outline that run top-05 drew for eight, with the lower row's free place
in use (section `Floorplan`_). The AHB wires now come down the channel
between lanes 0 and 1 rather than the centre channel.

Long wires along the spine run on M4 and M6, the horizontal layers below the
mesh. A 70 µm spine has 1,458 M4 tracks (0.048 µm pitch) and 1,094 M6 tracks
(0.064 µm pitch), 2,552 in all. The cut at the spine centre is crossed by the
wires of the four lanes on one side.

.. list-table::
   :header-rows: 1

   * - Wires at the centre cut
     - Count
   * - Crossbar, four lanes of 289 (request 17, credit 1, response 131,
       bank request 10, bank data 130)
     - 1,156
   * - Window write bus, shared, with a valid for each lane
     - 141
   * - Stitcher reads, request and one shared 128-bit return
     - 142
   * - Descriptors of the far lanes, one lane at a time
     - 73
   * - Slot control and lane status
     - about 30
   * - Total
     - about 1,540

The total is 60% of the tracks, the most the plan allows, which leaves 40% to
the spine's own logic. It holds only if the far lanes' stitcher data and
descriptors cross the centre on shared buses. A separate 128-bit return for
each lane would add 384 wires and use 75% of the tracks. The global route of
the top decides this figure.

The global route of run top-09, with the stock reserve of a quarter of every
layer, found M4 and M6 about a fifth full and 17 gcell edges one track over,
all along the lane pin edges rather than across the centre cut. With 5% of M4
and M6 and 15% of M2 reserved, and the whole design routed globally again
after the repairs, runs top-11 and top-12 end the global route with no
overflow and the detailed route with no violation.

Round trip
~~~~~~~~~~

Each stage of the 10-cycle read has registers at both ends and at most one
long wire or one SRAM access. The longest hop runs from the spine centre to
the far lane's pin, 315 µm along the spine and 35 µm across it, about 350 µm,
which takes about 225 ps of buffered wire at SS. The wire estimates use that
rate, about 0.64 ps a µm.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Path
     - Longest wire or access (estimate)
   * - 0 to 1
     - Lane request register to the spine register at the lane's column
     - 40 µm, 26 ps
   * - 1 to 2
     - Column register to the queue and arbiter at the centre
     - 350 µm, 225 ps
   * - 2 to 3
     - Grant register to the request register in the bank's lane
     - 350 µm, 225 ps
   * - 3 to 4
     - Request register to the SRAM address pins in a side column
     - 100 µm, 64 ps, and 50 ps of SRAM setup
   * - 4 to 5
     - SRAM read, half select and the read-data register in the band
     - 218 ps read and 100 µm, 64 ps
   * - 5 to 6
     - Read-data register to the spine register at the bank's column
     - 40 µm, 26 ps
   * - 6 to 7
     - Column register to the return multiplexer and register at the centre
     - 350 µm, 225 ps
   * - 7 to 8
     - Centre register to the spine register at the requester's column
     - 350 µm, 225 ps
   * - 8 to 9
     - Column register to the response register in the requesting lane
     - 40 µm, 26 ps
   * - 9 to 10
     - Byte rotator to the comparator register
     - Four levels of multiplexer inside the band

A long hop leaves about 690 ps of the 915 ps after uncertainty for the flops,
the skew between the levels and the return multiplexer. The round trip is
fixed at 10 cycles, so a stage that does not close is mended by buffering or
placement, never by a stage more. The placed timing of the top at SS checks
these figures.

On the placed top of run top-05 (eight lanes, ideal clocks) every hop across
the spine met with at least 100 ps to spare. The longest read hop, 343 µm
from a lane's request register to its column register, had +273 ps, and the
window write to lane 4, 545 µm, had +101 ps. The worst path was inside the
stitcher, not a hop. Routed and extracted at seven lanes, run top-12 ends
with setup at SS of +8.9 ps and no stage was added.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rate
     - Figure
   * - Sustained input, 28,672 bytes in 5,500 cycles (seven lanes)
     - 5.21 bytes a cycle
   * - A lane over the slot, 4,096 bytes in 5,500 cycles
     - 0.745 bytes a cycle
   * - A lane by its deadline, 4,096 bytes in 5,484 cycles
     - 0.747 bytes a cycle
   * - Hasher at step 1, 4,093 positions at one a cycle
     - 1.0 bytes a cycle
   * - Extender on a long match, two lines for every 16 bytes through one
       port
     - 8 bytes a cycle
   * - Stored block, 28,786 bytes in 1,800 beats (seven lanes)
     - 33% of the slot's cycles on ``m_axis``

The lane deadline is the binding figure. A lane whose segment takes up to
5,484 cycles is in time, which is 0.747 bytes a cycle, slightly more than
the 0.745 of the whole slot.

The hasher alone visits at most 4,093 positions, so at step 1 it leaves about
1,390 cycles (25%) for fill, drain and stalls. The crossbar port is the other
limit, at one request a cycle, 5,484 requests by the deadline. The lane spends
it by these rules:

* The hasher's stream of 256 lines goes first. The extender and the encoder
  take turns when both ask.
* A candidate check reads the candidate's first line alone when that line
  holds at least five of its bytes, and both lines otherwise, after two failed
  checks in a row, or when the port has no other request. A first line that
  compares equal to its end costs one request more. A failed check therefore
  costs one or two requests.
* A match costs two requests for every 16 bytes past its first 16. An
  extension streams two line pairs ahead, and two more for each pair that
  compares equal.
* Literals cost one request a line, and the leading literals are copied
  during the search.

On the lane bench's segments of random bytes over two to four symbols (770 to
900 matches of mostly 4 to 6 bytes) a lane made 3,980 to 4,850 requests and
took at most 5,131 cycles, since about 1,900 to 2,500 checks are read ahead and
dropped. On its records of 16 to 256 bytes with one byte in 40 changed it took
at most 4,759 cycles, and on its log text at most 4,252 (run record
rtl-repairs). Other segments of these kinds can take longer. A
segment whose positions are nearly all failed checks still runs past its
deadline and is sent stored, as the bench's slow cases do. Since candidates
lie in the lane's own segment, a lane reads another bank only when a match
runs past its segment end, for a few lines of the next bank, so contention
between lanes is rare.

The workload measures the real figure as ``FIGURE lane_bytes_per_cycle``
(4,096 divided by the largest lane cycle count), against at least 0.745. The
bench's workload run (``test=workload``) gives 0.959 bytes a cycle at seven
lanes and 0.961 at eight, so no lane of the workload takes more than 4,271 of
the 5,484 cycles to its deadline.

Power
~~~~~

* A lane's macros draw 8 × 1.8 + 2 × 2.4 = 19.2 mW, about 30 mA at 0.63 V,
  and seven lanes 134 mW. Standard-cell power comes from the workload's
  activity and is recorded with the runs.
* The stated macro powers give 2.6 W/mm² over a single-port macro and
  8.5 W/mm² over a 1R1W macro, against about 1 W/mm² for the macros averaged
  over the lane. The lane's straps must therefore be densest over the
  hash-table macros and the window columns.
* The top takes the larger share of the IR budget because its mesh carries
  the current of every lane from the bumps to the lane pins, while a lane's
  grid carries only its own current over 150 µm.
* Over 640 × 350 µm, a 50 µm pitch gives about 85 bumps a rail.

Sign-off of run lane-16 gives the lane 67.3 mW at TT with the workload's
activity, and a static drop of 0.773% against the lane's 0.8% (lane-14:
66.8 mW and 0.755% on the smaller core). The power is an estimate, because
the SRAMs' Liberty is typical only and their power is the figure stated
above. Run lane-13 had dropped 0.87% over the hash-table macros, and lane-14
gave each of them six more pairs of M5 straps. The engine draws 494.0 mW on
the workload, and the top drops 1.33% on VDD and 1.12% on VSS by the
sign-off check on run top-21, which takes each lane's power as one load
joined to its pin landings (run record top-14, where the earlier grid's
4.11% is explained). The die of run top-21 carries 112 ``VDD`` and 98
``VSS`` bumps.

Timing, Vt and skew
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Measured
   * - Placed slack at SS, with scan, clock gates, OCV and uncertainty
     - Within 5% of the period (47 ps) at the trial netlist, then met
     - Placed: lane +37.0 ps (run lane-16), top +20.0 ps (run top-13).
       Routed, at sign-off: lane +45.5 ps (run lane-16), top +59.4 ps
       (run top-21), flat +45.4 ps
   * - Core-domain skew across the hierarchy, over every flop and SRAM clock
       pin, flat
     - 100 ps
     - 45.0 ps at SS, 34.3 ps at FF, 34.1 ps at TT (run top-21; 88.4 ps at
       SS on run top-18)
   * - SLVT cells
     - At most 35% of the cells of each level and of the whole
     - 4.0% of the lane, 6.5% of the top, 4.4% of the engine
   * - Hold at every SRAM input
     - 50 ps, at every corner (typical view)
     - Not reported on its own

The skew and SLVT figures come from the own checks on the databases of runs
lane-16 and top-21. On run top-18 the top's lane clock pins came 20 to 40 ps
apart once extracted, since the tree stage aims them on estimated wires, and
skew across the hierarchy was 88.4 ps at SS. A stage after detailed routing
now balances the pins on extracted wires (run record top-21). Inside the
lane, the chains ordered by clock gate and the repair of run lane-16 leave
the registers of a lane 26 ps apart at SS, where lane-14's spread about
50 ps. Figures through an SRAM rest on its typical view and are estimates.

The lane ports have no logic between the port and its flop, so skew between
the levels turns directly into hold buffers at FF. Flat hold timing at FF
across the hierarchy checks this. On the same databases as the skew, the
worst hold is +8.3 ps at FF and +28.2 ps at SS, in the functional and the
shift mode alike, and setup is met by +45.4 ps at SS. Inside the lane alone
hold is +11.8 ps at FF (run lane-16; +1.8 ps on lane-14e, set by scan inputs
fed across clock gates, run record lane-16). An earlier top, before run
top-13 repaired the hold of the chain ports, missed shift-mode hold at one
splitter scan input by 20.8 ps at FF (runs/own_checks.rst).

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port is a register with no logic between the port and its flop. At
the other end of each port path stands a top register at the lane's column,
except for ``bkq_``, which comes from the grant register at the spine centre.
Each path is split as follows.

* The top's worst side is the ``bkq_`` hop from the spine centre to the far
  lane, about 350 µm or 225 ps of buffered wire at SS. With about 55 ps of
  clock-to-output and the 100 ps skew budget between the levels it needs about
  380 ps. The short hops of the other interfaces, at most about 100 µm, need
  about 220 ps.
* The lane's side is a port buffer, up to about 60 µm of wire in the spine-edge
  band, and the flop's setup or clock-to-output, about 100 to 150 ps.
* Every lane interface therefore gives 65% of the period, 613 ps, to the top,
  as input and output delay (``-max``; ``-min`` is 0). The lane keeps
  943 - 613 - 28 = 302 ps.
* ``scan_en`` and ``scan_mode`` give the top 35% (330 ps) in functional mode,
  so the lane keeps about 585 ps for the ``scan_en`` buffer tree.
* In shift mode the top gets 5.0 ns of the 10 ns period each way, since it
  also carries the chip's own 2.5 ns scan pin delay.

The budgets stand in the lane's sign-off configuration. On run lane-06 the
worst lane output, ``bkr_data[74]``, used 222 of its 302 ps (+79.6 ps), the
``bkq_`` inputs had +218.7 ps and ``scan_en`` +128.3 ps.

The 1.15 GHz grade
------------------

Release 1.2 adds a speed grade with ``core_clk`` at 1.15 GHz (0.870 ns) at
SS, 0.63 V, 100 C and hold at FF. It has the function and the bench of release
1.1 and is reached by implementation alone, within the outlines, lane places
and top pins of release 1.1, so the chip's floorplan takes either grade.
``make GRADE=fast`` builds it under build/fast, and it is signed off as the
levels ``lzc_lane_fast`` and ``lzc_top_fast``.

The grade's constraints set the core period once and then read those of the
1.06 GHz grade, which derive from it every budget that scales with the clock.
The chip port budgets stay absolute, because the neighbours on those ports do
not change. The AHB and shift clocks, uncertainty, OCV, the skew limit, the
SLVT share, the channels and the layers are unchanged.

Bucket loop and round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bucket loop cannot take a stage (section `Bucket loop`_), so it must close
in the shorter cycle.

.. list-table::
   :header-rows: 1

   * - Part of the cycle, ps
     - At 943 ps
     - At 870 ps
   * - Setup uncertainty
     - 28
     - 28
   * - SRAM read, clock to data
     - 218
     - 218
   * - SRAM write data setup
     - 50
     - 50
   * - Left for the macro select, bypass multiplexer, tag compare, way
       select, inserted row and wires
     - 647
     - 574

The loop's logic loses 73 ps, 11% of what it had. The SRAM figures rest on the
typical view, so both are estimates.

The window read keeps its 10 cycles and its stages (section `Round trip`_), and
takes 8.70 ns from request to comparator instead of 9.43 ns. Each stage gets
842 ps after uncertainty. The longest hop, about 350 µm or 225 ps of buffered
wire, leaves about 617 ps for the flops, the skew between the levels and the
return multiplexer (690 ps at 943 ps). The bench's assertion of the 10-cycle
round trip stands as it is.

The lane ports keep the split of section `Lane port budgets`_. The top gets
65% of the period, 566 ps, and the lane keeps 870 - 566 - 28 = 276 ps. The
top's longest side, the ``bkq_`` hop from the spine centre to the far lane,
needs about 380 ps with clock-to-output and the 100 ps skew budget, so 186 ps
remain (233 ps at 943 ps). The lane's side needs about 100 to 150 ps.
``scan_en`` and ``scan_mode`` give the top 35%, 305 ps, and the lane keeps
537 ps for its buffer tree. Timed at 870 ps, no port path of the lane of run
lane-16 fails (run record grade-census).

Chip ports and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

A core-clock path between a chip port and a register of the top loses the
whole 73 ps, since its budget is absolute. The slacks below are those of the
routed top of release 1.1 (run eco-5) on the flow's extraction (run record
grade-census).

.. list-table::
   :header-rows: 1

   * - Path
     - Left in the top, 943 / 870 ps
     - eco-5 at 943 ps
     - eco-5 at 870 ps
   * - ``s_axis_tvalid`` and ``s_axis_tdata`` to the splitter's write
       registers, 470 ps input delay
     - 445 / 372 ps
     - +61.5 ps
     - −11.5 ps
   * - Stitcher to ``m_axis_*``, 380 ps output delay
     - 535 / 462 ps
     - +126.2 ps
     - +53.2 ps

The input path becomes the tightest port path of the grade, about 11.5 ps
short before any work. The AHB paths keep their 2.0 ns clock and 1.0 ns budgets
and lose nothing.

The held data of the two handshakes is bounded to one core period, now 870 ps,
in both modes, and so is ``rst_n`` to the reset synchronizer. The reasoning of
section `Configuration and counter crossings`_ holds at any period, because
the request is seen through two synchronizer flops at least two receiving
cycles after the data was frozen. On eco-5 the crossings keep +552.1 ps at
870 ps (+625.1 ps at 943 ps).

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power grows with the clock by 943/870, 8.4%. The grade's macro powers
are the stated ones scaled by that ratio and rounded up, so a lane's macros
draw 8 × 1.96 + 2 × 2.61 = 20.9 mW and seven lanes 146.3 mW (134.4 mW at
1.06 GHz). The lane's drop grows with its power and passes the 0.8% share of
the 1.06 GHz grade, so 0.15 points of the 2.5% move from the top to the lane.
The top's mesh carries the current of every lane, so its drop is scaled too.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.06 GHz grade, measured
     - Scaled by 943/870 (estimate)
     - Limit of the grade
   * - Static IR drop in the lane
     - 0.773% (run lane-16)
     - 0.84%
     - 0.95% (6.0 mV)
   * - Static IR drop at the top, VDD and VSS
     - 1.33% and 1.12% (run eco-5r)
     - 1.44% and 1.21%
     - 1.55% (9.8 mV)
   * - Power at TT on the workload, lane and engine
     - 67.3 mW (run lane-16) and 494.05 mW (run eco-5r, release 1.1)
     - 73.0 and 535.5 mW
     - None

The two drops add to about 2.28% of 2.5%. The scaled figures let leakage grow
with the clock and leave out the cells that repair adds at the shorter period,
so they are estimates until the grade's sign-off measures them.

Skew, Vt and layers
~~~~~~~~~~~~~~~~~~~

The core-domain skew limit stays at 100 ps over every flop and SRAM clock pin
of both levels, now 11.5% of the period. The lane keeps 40 ps of it, the top
40 ps, and 20 ps is margin. Release 1.1 measured 45.1 ps at SS (run release11).

SLVT cells stay at most 35% of the cells of each level and of the whole. The
1.06 GHz grade used 4.0% in the lane (run lane-16), 6.6% at the top (run eco-5)
and 4.4% in the engine. SLVT cells leak more and speed up short paths, so a
larger share costs power and hold margin at FF. The channels (9.99 to
10.04 µm of the 12 µm allowed) and the layers follow the unchanged outlines.

Failing endpoints and planned fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before any script changed for the grade, the routed databases of release 1.1
were timed at 870 ps with the grade's constraints, and every failing setup
endpoint at SS was classed by its evident cause (run record grade-census).
Hold at FF does not depend on the period and stays at +12.3 ps in the lane and
+8.7 ps at the top.

.. list-table::
   :header-rows: 1

   * - Level and run
     - WNS
     - TNS
     - Failing endpoints
   * - Lane, lane-16
     - −33.9 ps
     - −2,595.1 ps
     - 182 (high fan-out 155, logic depth 17, clock 10)
   * - Top, eco-5
     - −36.1 ps
     - −379.5 ps
     - 42 (port 18, logic depth 13, high fan-out 7, clock 3, lane pin 1)

Every class is within 40 ps, about 5% of the period, so the plan is to let the
existing flow meet it at the new period first and to change a setting only
where a run shows the need. Each step is judged at placement and global
route.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Class
     - Cause in the census
     - Planned fix
   * - Logic depth
     - 27 to 30 cells between registers in the extender and the hasher, and
       the stitch plan's group and cycle-count arithmetic at the top
     - Synthesis at 870 ps, which maps these cones for the shorter cycle,
       and the flow's repair, which may take SLVT cells where the slack
       needs them. The SLVT share of each level is reported by the own
       check and stays far under 35%.
   * - High fan-out
     - ``u_extender.scan_pointer[4]`` drives 47 pins through one BUFx5 and
       heads 120 of the lane's 155 endpoints; at the top the stitch plan's
       lane select and the read multiplexer's select
     - The repair at the new period buffers and splits these nets. The RTL
       is locked and does not change.
   * - Clock
     - The capture clock arrives 30 ps or more before the launch clock on a
       clock gate's enable in the lane and on the counters at the top
     - The trees are built again with the same skew bounds (30 ps lane,
       40 ps top). No useful skew: the lane's share of the skew budget is
       already used, and a skewed leaf would move hold at FF.
   * - Port
     - ``s_axis_tvalid`` fans out to the splitter's write enables after
       470 ps of the 870 ps; the budget does not scale
     - The splitter stands beside the ``s_axis_`` pins on the west edge, and
       the repair buffers the input's tree. If the path still misses, the
       splitter's input registers get a placement region at that edge.
   * - Lane pin
     - ``ob_rd_data`` from lane 0 to the stitcher's read registers, the
       longest hop of the spine
     - The repair at the new period, within the top's 566 ps share.
   * - Wire and SRAM
     - None failing
     - None

Runs of the grade
~~~~~~~~~~~~~~~~~

Run lane-f1 built the grade's lane with the lane's scripts unchanged.
Synthesis and repair took the new period from the constraints, and every
class of the lane was met. Global route ended at +21.0 ps at SS, and the
final database at +26.1 ps with hold +10.6 ps at FF, by the flow's
extraction. The lane's abstract equals that of the 1.06 GHz grade, so its pins
did not move. The register clock arrivals spread 45.8 ps at SS against
27.2 ps on lane-16, more than the 40 ps that the lane keeps of the skew
budget. The 100 ps limit holds across both levels and is measured by the own
skew check.

.. list-table::
   :header-rows: 1

   * - Final database, flow's extraction
     - lane-16 at 943 ps
     - lane-f1 at 870 ps
   * - Setup at SS
     - +39.1 ps
     - +26.1 ps
   * - Hold at FF
     - +12.3 ps
     - +10.6 ps
   * - Cells and cell area
     - 39,189 and 7,136.4 µm²
     - 39,487 and 7,136.3 µm²

The top took three runs. Run top-f1, with the top's scripts unchanged, met
every class (+34.1 ps at SS, ``s_axis_tvalid`` at +43.2 ps), but the placer
put 292 of the 463 signal pins up to 22.8 µm from their places in release
1.1, so its LEF was not release 1.1's. Run top-f2 places every pin from a copy
of release 1.0's pin placement (``flow/top/pin_places.tcl``), which release
1.1 kept. With the pins held it ended at +0.3 ps, and its global route at
−40.8 ps against +2.1 ps after the tree. The repairs stop at the slack of
their own wire estimate, and the routed wires cost up to 43 ps on the
stitcher's read multiplexer and the lane ports. Run top-f3 lets every repair
aim 20 ps past the period (``SETUP_SLACK_MARGIN``) and ends at +32.2 ps, the
worst path being ``s_axis_tvalid`` to the splitter, with hold +7.3 ps at FF.
No placement region for the splitter was needed. The sign-off figures of the
grade are in run record grade-fast.

.. list-table::
   :header-rows: 1

   * - Top run, flow's report
     - After the tree
     - Global route
     - Final setup, SS
     - Final hold, FF
     - Cells
   * - top-f1 (pins free)
     - +0.6 ps
     - +17.1 ps
     - +34.1 ps
     - +10.3 ps
     - 55,968
   * - top-f2 (pins held)
     - +2.1 ps
     - −40.8 ps
     - +0.3 ps
     - +9.9 ps
     - 58,084
   * - top-f3 (pins held, 20 ps aim)
     - −27.3 ps
     - −38.4 ps
     - +32.2 ps
     - +7.3 ps
     - 57,784

The eight-lane derivative
-------------------------

Release 1.3 builds the engine with eight lanes, the count that the
specification plans, at 1.06 GHz (0.943 ns). It has the function of release
1.1 with the top's ``LANES`` set to 8 in the patched copy and no other change
to the RTL, and the bench of release 1.1 with its eight-lane cases
(``tests/cases/lanes8``). The lane is that of run lane-16, reused as it is with
the same DEF, GDS, LEF and Liberty. ``make GRADE=lanes8`` builds the top under
build/lanes8, and it is signed off as the level ``lzc_top8`` with the limits of
the 1.06 GHz grade. Release 1.4 is built the same way from the repaired RTL,
with its own lane (run lane-17) in the same outline and the top's pins, die
and floorplan unchanged, and release 1.5 with that lane and a new layout of
the top. The figures of this section are release 1.3's unless a line names a
later release.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.2
     - Release 1.3
   * - Lanes and chunk
     - 7, 28 KB in 1,792 beats
     - 8, 32 KB in 2,048 beats
   * - Macros
     - 70
     - 80
   * - Sustained input over the 5,500-cycle slot
     - 5.21 bytes a cycle
     - 5.96 bytes a cycle
   * - Stored block
     - 28,786 bytes in 1,800 beats
     - 32,898 bytes in 2,057 beats, 37% of the slot's cycles
   * - Scan chains
     - 36
     - 40
   * - Signal pins of the top
     - 463, in the placer's order within each group
     - 471, every bus in bit order
   * - Die, lane outline, channels, spine
     - 718.902 x 382.05 µm, 169.722 x 150.93 µm, 9.99 to 10.04 µm, 69.93 µm
     - Unchanged
   * - Clocks, modes, uncertainty, OCV, port budgets, lane port split
     - Sections `Clocks, resets and modes`_ and `Lane port budgets`_
     - Unchanged

A stored block at eight lanes is one literal run of 32,768 bytes, so it takes
a token and (32,768 - 15) / 255 = 128.4, rounded up to 129, length bytes.
Each lane still compresses 4,096 bytes in the slot, so the lane's throughput
target of 0.745 bytes a cycle and its deadline do not change.

Lanes and spine at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, the lane outline and the places of release 1.1 are kept. The
outline was drawn for eight lanes (run top-05) and kept at seven with the
lower row's west place free. Lanes 0 to 3 stand in the upper row from west to
east and lanes 4 to 7 in the lower row from east to west, so lane 7 takes the
lower row's west place, under lane 0 and mirrored like the rest of its row.
The lane script places the lanes by their number and needs no change. Every
handoff still goes to a neighbour.

With that place taken, the splitter and the AHB block move into the spine.

* The splitter takes a region 60 µm wide at the spine's west end, over the
  spine's rows, beside the ``s_axis_`` pins.
* The AHB block (register file, counters and both crossings) takes a region of
  80 x 24 µm on the spine's north side, centred under the channel between
  lanes 0 and 1 (x about 179.7 µm) and clear of the upper lanes' 12 µm pin
  strip. The AHB wires come down that channel from the north edge, as in
  release 1.1.
* The crossbar stays at the spine centre, with its column registers beside
  each lane's crossbar pins. Each of the four columns now serves two lanes,
  one above the spine and one below, and column 0 serves lanes 0 and 7.
* The stitcher stays at the east end beside the ``m_axis_`` pins, in its
  150 µm region. Its west read group, which registers the read data of lanes
  0, 1, 6 and 7 ahead of one bus across the centre, stays at the west end.
  At eight lanes each group holds the four lanes of its half of the die.

The spine's rows then hold every cell of the top. Between the lanes' 2 µm
halos they are 65.93 µm high and about 716.7 µm long, about 47,250 µm², and
the top's synthesized cells take 5,286.3 µm² of it, about 11%. The crowding is
therefore local. It is worst at the west end, where the splitter, the AHB
block, column 0's registers for two lanes and the stitcher's west read group
meet, and where the window write bus starts (design review D4).

The spine's height stays 69.93 µm because the die cannot grow. The
specification allows 276,000 µm², which over the 718.902 µm width is a height
of 383.92 µm, only 1.87 µm above the drawn 382.05 µm.

Top pins at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~

The derivative places every pin of the top before placement with its own
script (``flow/top/pins_in_order.tcl``), and the placer's pin placement is left
out. The script finds each bus by name among the top's ports, sorts its bits
by index and spaces them evenly along the edge on the routing tracks, from
south to north on the west and east edges and from west to east on the north
edge, so that no bus crosses itself on its way in (design review D3). It
stops if a port is missing, if a pin is placed twice or if a signal pin is
left unplaced. The lane column of the AHB pins is found from the lane outline
and count, as the lane script places them.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 12 18

   * - Edge
     - Pins, in order
     - Count
     - Layer, pitch
     - Span
   * - West
     - ``scan_in[19:0]``, ``s_axis_tdata[63:0]``, ``s_axis_tvalid``,
       ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tdata[127:64]``,
       ``scan_in[39:20]``
     - 171
     - M4, 0.384 µm
     - 65.28 µm, centred on the die's half height (191.0 µm)
   * - East
     - ``scan_out[19:0]``, ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tkeep[15:0]``, ``m_axis_tdata[127:64]``, ``scan_out[39:20]``
     - 188
     - M4, 0.336 µm
     - 62.83 µm, centred on the die's half height
   * - North
     - ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``,
       ``ahb_hwdata``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 108
     - M5, 0.528 µm
     - 56.50 µm, centred over the channel between lanes 0 and 1
   * - North
     - ``scan_mode``, ``scan_en``, ``clk``, ``rst_n``
     - 4
     - M5, 1.2 µm
     - 3.6 µm, centred on the die (x 359.45 µm)

The spine's rows run from 158.06 to 223.99 µm, so the west pins
(170 x 0.384 = 65.28 µm) and the east pins (187 x 0.336 = 62.83 µm) stand
within the spine's height, beside the splitter and the stitcher, with
0.65 µm to spare on the west. The stream's control pins stand at the middle
of its data bus, at the spine's mid-height. The top has 471 signal pins, the
463 of release 1.1 and the four more ``scan_in`` and ``scan_out`` bits of
lane 7. Since the pins move, the derivative's LEF differs from release 1.1's,
and the chip's floorplan must take the new pin map.

Centre cut at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

Long wires along the spine run on M4 and M6. The 70 µm spine of the plan has
1,458 M4 tracks (0.048 µm pitch) and 1,094 M6 tracks (0.064 µm pitch), 2,552 in
all (section `Die, channels and spine`_). At seven lanes the cut east of the
crossbar was crossed by the wires of four lanes and the cut west of it by
three. At eight lanes lane 7 joins the west side at column 0, so both cuts
carry four lanes.

.. list-table::
   :header-rows: 1

   * - Wires at each cut beside the crossbar
     - Count
   * - Crossbar, four lanes of 289 (request 17, credit 1, response 131, bank
       request 10, bank data 130)
     - 1,156
   * - Window write bus, shared (data 128, line 8, half 1, a valid for each of
       the four lanes beyond the cut)
     - 141
   * - Stitcher reads, request and the west group's shared 128-bit return
     - 142
   * - Descriptor of one far lane at a time (skip 7, no match 1, leading,
       first match, body and trailing lengths 13 each, first offset 12,
       overflow 1)
     - 73
   * - Slot control and lane status
     - about 30
   * - Total
     - about 1,540

About 1,540 of 2,552 tracks is 60.3%, against the 60% that the plan allows,
and the west cut gains one lane's 289 wires. The seven-lane east half carried
the same count, and run top-14 ended its global route with no overflow. The
derivative keeps that run's reserves, 5% of M4 and M6 and 10% of M2. Since the spine cannot grow, the first trial of the derivative
is a global route of the eight-lane top, made before its pin map is final.
That trial gives the overflow and the congestion map at both cuts and at the
west end (run record lanes8).

Timing at eight lanes
~~~~~~~~~~~~~~~~~~~~~

The constraints, the round trip of 10 cycles and the lane port split are those
of the 1.06 GHz grade. Lane 7 sits in column 0 opposite lane 0, so its hops
mirror lane 0's and the longest hop stays about 350 µm, 225 ps at SS. The
window write bus runs from the splitter at the west end to column 3. On the
placed eight-lane top of run top-05 (ideal clocks) the 545 µm write to lane 4
met with +101 ps. Two paths need watching.

* ``s_axis_tvalid`` to the splitter's write registers, +61.5 ps on run eco-5,
  keeps its length only if the splitter stands at the west end within the
  spine's height, beside its pins (design review D5).
* The stitcher's read multiplexer grows from seven lanes to eight, and its
  select was the worst path class of the 1.15 GHz top (design review D6).

Setup at SS, hold at FF in both modes and these two paths are given by run
record lanes8, with flat timing across both levels from the own check. The
tree stage and the trim after detailed routing find the lanes by query (every
instance whose master is a block), so lane 7's clock pin is balanced like the
others (design review D7).

Power and IR drop at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eighth lane adds its own power, and the top's mesh carries its current
from the bumps to its pins. The die, the mesh and the bumps (112 ``VDD`` and
98 ``VSS``) are those of release 1.1, and the lane's own drop does not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seven lanes, measured
     - Eight lanes, estimate
     - Limit
   * - Power at TT on the workload
     - 494.05 mW (run eco-5r)
     - 494 + 67 = 561 mW
     - None
   * - Macros, 19.2 mW a lane
     - 134.4 mW
     - 153.6 mW
     - None
   * - Static IR drop at the top, VDD
     - 1.33% (run eco-5r)
     - 1.33% x 561 / 494 = 1.51%
     - 1.7% (10.7 mV)
   * - Static IR drop at the top, VSS
     - 1.12% (run eco-5r)
     - 1.27%
     - 1.7%
   * - Static IR drop in the lane
     - 0.773% (run lane-16)
     - 0.773%, the same lane
     - 0.8%

The two levels' drops add to about 2.28% of 2.5%. The 67 mW is the lane's
power of run lane-16. The top's own growth, about 3,600 cells, is left out,
and the estimate assumes the drop grows with the total current. The
lower-left corner, which held only the splitter and the AHB block, now holds
lane 7's ten macros at the die's corner, so the drop there can grow more than
the total (design review D9). Sign-off's power and IR checks on ``lzc_top8``
give the figures (run record lanes8). The power rests on the macros' typical
view and their stated power, so it stays an estimate.

Cells and scan at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesis of the derivative's top (``make GRADE=lanes8``) gives 34,299
cells, 9,877 of them registers, and 5,286.3 µm² of cell area. The top of
release 1.0 at eight lanes counted 34,264 at RTL freeze (section `Cells and
lane count`_), so release 1.1's lane number adds 35 cells. The eighth lane
adds 3,571 to the seven-lane top of 30,693.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Locked ``cells``
     - 1.5 times ``cells``
     - Synthesized
   * - ``lzc_top8``
     - 16,000
     - 32,000
     - 48,000
     - 34,299
   * - ``lzc_lane`` (run lane-16's netlist)
     - 26,000
     - 52,000
     - 78,000
     - 29,822
   * - Engine, eight lanes
     - 224,000
     - None
     - None
     - 272,875

The top is 2,299 cells (7.2%) above the locked 32,000, 2.1 times the
estimate, and 71% of the 48,000 that the size check allows (design review
D1). The planned size is the size measured at RTL freeze, and the top is
neither cut nor padded. The engine is 48,875 cells (22%) over the
specification's 224,000, the figure that made seven lanes the choice of
releases 1.0 to 1.2.

``scan_in`` and ``scan_out`` are 4 x 8 + 8 = 40 bits wide: bits 7:0 are the
top's chains and bits ``8 + 4k`` to ``11 + 4k`` those of lane ``k``, so lane 7
has bits 36 to 39. Each chain stays in one clock domain. The own scan shift
check traces and shifts all 40 chains of the derivative's final netlists.

Runs of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Two runs have been made: the synthesis of the top above, and the patched
bench at eight lanes on the RTL (run record eco-lanes), in which the nine runs
with a lane test or the workload pass and the workload gives 0.871 bytes a
cycle. The ``config``, ``backpressure`` and ``contention`` runs have not been
made at eight lanes. No layout of the derivative's top, sign-off run or own
check has been made yet, and each remaining figure comes from the run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run that gives it
   * - Global-route overflow and congestion at the cuts and the west end
     - The first global-route trial of the eight-lane top (run record lanes8)
   * - Setup at SS, hold at FF, both modes
     - Sign-off's slack check on ``lzc_top8`` (run record lanes8); own flat
       timing across both levels
   * - Core-domain skew across the hierarchy
     - Own skew check over the top and all eight lane copies
   * - Power and static IR drop
     - Sign-off's power and IR checks on ``lzc_top8``
   * - Size at synthesis
     - Sign-off's size check on ``lzc_top8``; own cell census
   * - Bus order of the top's pins
     - The pin-order check of the derivative's floorplan
   * - Window round trip, uncontended and contended
     - ``make GRADE=lanes8 figures`` at the RTL, the lane netlist and the top
       netlist
   * - Scan
     - Own scan shift check, 40 chains

Technology change
-----------------

The architecture assumed ``fakeram_256x128``, which the current memory release
withdraws. Every 4 KB half that it held (256 lines of 16 bytes) is rebanked on
two ``fakeram_256x64`` at one row address. The hash table's
``fakeregfile_128x64`` macros are unchanged.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size from the LEF
     - Count a lane
   * - ``fakeram_256x128`` (withdrawn)
     - 16.72 × 84.0 µm, 1,404 µm²
     - 4 before the change
   * - ``fakeram_256x64``
     - 16.72 × 42.0 µm, 702 µm²
     - 8
   * - ``fakeregfile_128x64``
     - 8.36 × 33.6 µm, 281 µm²
     - 2

.. list-table::
   :header-rows: 1

   * - ``fakeram_256x128`` pin
     - First ``fakeram_256x64`` (bits 63:0)
     - Second ``fakeram_256x64`` (bits 127:64)
   * - ``clk``
     - ``clk``
     - ``clk``
   * - ``addr_in[7:0]``
     - ``addr_in[7:0]``
     - ``addr_in[7:0]``
   * - ``ce_in``
     - ``ce_in``
     - ``ce_in``
   * - ``we_in``
     - ``we_in``
     - ``we_in``
   * - ``wd_in[63:0]``
     - ``wd_in[63:0]``
     - none
   * - ``wd_in[127:64]``
     - none
     - ``wd_in[63:0]``
   * - ``rd_out[63:0]``
     - ``rd_out[63:0]``
     - none
   * - ``rd_out[127:64]``
     - none
     - ``rd_out[63:0]``

* The pair has the same area as the macro it replaces, but twice the pin
  edges and halos, and the lane holds ten macros instead of six.
* Latencies are unchanged. The withdrawn macro and its replacement both read
  in one cycle, with 218 ps from clock to data in their typical views.
* The hash table writes whole buckets, so the write mask of
  ``fakeregfile_128x64`` is tied to all ones, and both of its clocks are
  ``core_clk``. The kit's behavioural model of this macro has the pins of a
  single-port memory, not those of its LEF and Liberty, so the wrapper is
  simulated with a model of the project's own.
* The technology set-up script builds a run-time copy of the platform under
  build/ without ``fakeram_256x128`` and fails if any view of it is left.
  Every level is built from that copy, so any reference to the withdrawn
  macro fails, and a check of every netlist fails on an instance of it.
