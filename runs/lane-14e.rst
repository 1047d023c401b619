lane-14e: supply vias at the memories' pin edges (ECO on run lane-14)
======================================================================

The top's DRC on run top-13 (runs/top_drc_excerpt.txt) found 60 markers of
rule M4.S.2 (horizontal spacing between M4 shapes, 40 nm). All of them stand
at the same place inside a lane: lane x = 17.771 to 17.808 um, in lanes 1, 2,
5 and 6 (the top's windows over lanes 0, 3 and 4 at that place were not
sampled), at lane y 2.3 to 4.6 um and 107 to 114 um.

Cause
-----

The three memories of the lane's west column (``u_window.g_half[0].u_low``,
``u_window.g_half[1].u_low`` and ``u_output.g_half[0].u_low``) stand at
x = 1.112 um mirrored in y, so their pin edge is their east edge, at
x = 17.832 um. The kit's fakeram_256x64 has its signal pins as 24 nm M4
squares at that edge and its M4 supply bars stopping 48 nm inside it. One core
M5 strap of the lane's grid (x = 17.712 to 17.832 um) lies exactly over that
edge, so the memories' grid put a VIA45 on every VDD bar there, at x = 17.725
to 17.771 um in M4. The router's wire to the neighbouring pin starts at
17.808 um and overlaps the via's M4 by 12 nm in y: 37 nm apart against 40.
The router saw no fault, since in the macro's LEF the bars and pins are
simply 24 nm apart and the via lies inside the macro's obstruction. The
lane's own DRC sample (51 of 255 windows) held none of these places. The
other memory columns' pin edges lie 0.55 um or more from the nearest strap.

Fix
---

``flow/lane/eco_supply_vias.tcl`` runs as a stage of its own on the routed
database (lane.mk, ``eco.done``): it removes every supply via whose M4 comes
within 0.1 um of a memory's pin edge, and fails if one is left. It removed
165 (55 VDD vias in each of the three memories); each bar keeps its vias to
the other two VDD straps that cross the macro. The finishing stage and the
GDS were then run again. No signal wire or cell moved, and the lane's LEF
and three timing views came out byte for byte the same, so the top's layout
did not need to change for it.

Result
------

The lane's whole sign-off run on the new GDS ends in SIGNOFF PASS
(runs/lane_signoff_pass.txt), with the same figures as before: setup
+34.0 ps at SS, hold +1.8 ps at FF, IR 0.755%, 66.8 mW. A probe of the GDS
at lane (17.70 to 17.85, 2.25 to 2.40) um shows the M5 strap and the wire
to the pin, and no via. A second sample of the lane's DRC (``--seed 2``)
is recorded in runs/runs.csv. Whether the top's windows over these places
are clean is shown by the top's DRC on run top-15.
