Launet-LZC plan
===============

Launet-LZC is one of the two LZ4 engines of the storage-array controller. It
takes 32 KB chunks on a 128-bit AXI4-Stream input, compresses each into one LZ4
block and sends the block on a 128-bit AXI4-Stream output. Eight lanes work on
one chunk at once, each on its own 4 KB segment. The lanes are eight copies of
the hardened partition ``lzc_lane`` under the top ``lzc_top``. The process is
ASAP7 and the core clock is 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C.

Ports, registers and the order of requests that meet are in the interface
notes (Launet-LZC interface). This note is the specification of the function,
the structure and the budgets.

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
match always falls inside the leading literals of the next lane.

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
included. A request carries a 15-bit chunk byte address and the slot's half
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
