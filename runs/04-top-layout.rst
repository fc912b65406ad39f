Top from placement to GDS
=========================

The top was placed on the placed slice abstract, then taken through the
clock tree, routing, the ECO stage and a merged GDS on the views of a
routed slice (top flow of commit 64d5da0).

The first placement missed setup by 672 ps on the ``scan_en`` tree,
which fans out to every slice and every flop of the spine. ``scan_en``
changes only while the tester runs the clock at 10 ns, so the functional
constraints give paths from it 8 cycles for setup (7 for hold), as the
slice's do, with the reason written beside the exception. Placement then
met setup with +69 ps.

The tree builder clocks only the top's own registers. A trunk runs from
the ``clk`` pin up the spine to the channel between the rows, and branches
end in a leaf buffer beside each slice clock pin. The outer slices' pins
face a channel without rows, so the floorplan adds short tapped rows
there; a first try that drove them from 100 um away gave 156 ps of slew
at the pin. Buffers at the root then delay the top's registers until their
mean arrival matches the slices' pin arrival plus the slices' insertion.

================= ============ ======== ======== ==============================
stage             setup SS     hold SS  hold FF  other
================= ============ ======== ======== ==============================
placement         +69 ps       +10.8              ideal clocks, rows 21% used
clock tree        +7           +18.9    +15.0    skew through the hierarchy
                                                 49.9 ps
global route      +13.9        +32.7    +12.4    0 overflow
ECO, extracted    +43.0        +22.3    +14.8    nothing to repair
final                                            skew 62.7 ps SS, 40.6 ps FF
================= ============ ======== ======== ==============================

The first routed top left 13,569 wire pieces over the slice cores, on M2
to M5 and on M6 outside the bands, because lowering the global route
capacity alone does not keep the router out. Route and ECO now place real
obstructions over each slice core and remove them before the database is
saved. The final top has 2,220 nets in the inner slices' M6 bands and no
other wire over a slice. The router's checker leaves 19 M6 spacing
markers against the slice abstract's obstructions, which are still open.

The cell count grew from 31,427 to 63,809 after the tree, mostly hold
buffers, because the top's registers are clocked about 480 ps late to
match the slices.

Sign-off timing, on the functional mode, met setup by 144 ps and hold by
23 ps (SS) and 14 ps (FF). Shift mode failed hold by 0.429 ns at SS on
153 endpoints, the worst from ``u_tap.mbist_request`` to
``u_mbist_request_at_core``: the shift constraints assumed that no path
crosses clocks there, but the top's own registers were not yet in scan
chains. The top's flat IR figures were not yet made with its real power.
