lane-07 and lane-08: the lane's clock tree
==========================================

The tree is built on the placed lane (RTL fdcc186) with the ten memories'
twelve clock pins taken off ``clk`` beforehand, so that the tree builder sees
only the 12,386 scan flops and 57 clock gates. LVT buffers (BUFx4 to BUFx12f,
root BUFx16f), a skew bound of 30 ps and a slew aim of 60 ps gave six levels,
668 buffers and, by the builder's own count, 222.6 to 246.5 ps of latency at
SS (skew 23.9 ps, slew at a register at most 56.3 ps).

After the tree each memory gets a buffer of its own, fed from the input of
the nearest leaf buffer of the register tree (gated branches left out), and
the SDC is read again so that the port budgets count from the registers' mean
clock arrival. Timing is then repaired at both corners and legalized.

Memory clock
------------

In lane-07 the memory buffer was a copy of the leaf buffer, a BUFx4. A
memory clock pin loads 25 fF (the fakeregfile has two), about ten registers'
worth, and the output-buffer macros stand 26 to 63 um from the nearest leaf,
so the memories were clocked late:

.. list-table::
   :header-rows: 1

   * - Figure at SS (estimated wires)
     - lane-07, BUFx4
     - lane-08, BUFx12f
   * - Register latency, mean
     - 224.2 ps
     - 224.5 ps
   * - Memory clock pins
     - 245.1 to 274.9 ps
     - 215.2 to 239.9 ps
   * - Spread over registers and memories
     - 60.7 ps
     - 31.1 ps
   * - Port registers from the mean, at most
     - 8.4 ps
     - 8.7 ps

With BUFx12f buffers the memories fall inside the registers' own spread. The
lane's share of the 100 ps core-domain skew budget is set at 40 ps (registers
and memory clock pins, SS, midway between early and late arrival); the rest
is the top's.

Hold margin
-----------

lane-07 repaired hold with a margin of 15 ps. Hold repair found 7,322
endpoints under the margin, 5,195 of them scan inputs (``SI``) that met hold
by 0 to 15 ps: a scan flop's own clock-to-output barely covers its
neighbour's hold time and uncertainty. Repair stopped at its limit of 7,360
buffers (RSZ-0508) with fast-corner hold at +12.1 ps. With a margin of 8 ps
(lane-08) it found 2,873 endpoints and inserted 4,183 buffers.

.. list-table::
   :header-rows: 1

   * - After the tree (estimated wires)
     - lane-07
     - lane-08
   * - Setup WNS, SS
     - +4.2 ps
     - +22.1 ps
   * - Hold WNS, SS / FF
     - +34.5 / +12.1 ps
     - +21.7 / +8.0 ps
   * - Hold buffers
     - 7,360 (limit reached)
     - 4,183
   * - Cells
     - 44,152
     - 41,010
   * - Utilization
     - 56.0%
     - 55.1%

The worst setup path after the tree runs from ``u_table.bucket[2]`` to the
enables of the 256 fill counters (``u_table.fill[*][1]``), a decode of the
bucket register with a fanout of 256.

lane-08 then stopped at global routing with DRT-0073: none of the 1,532
memory pins had an access point (run lane-09).

Not done here: the scan chains are stitched by placement before the tree, not
by leaf, which is what leaves so many scan inputs near the hold limit.
