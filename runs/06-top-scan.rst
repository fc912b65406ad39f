Top scan chains, crossings and shift hold
=========================================

The top's own flops had no chains, and ``scan_out[37:32]`` came from tie
cells. The top flow now swaps every rising-edge flop for its scan twin after
the pins are placed, and stitches the chains by place after a first global
placement, as the slice flow does. Each clock's flops are cut into
horizontal strips of equal count, one a chain, and no chain ends on a
synchronizer stage. The 18 sequential cells left out are the four reset
synchronizers, the TAP's state, instruction and MBIST request registers,
which all have asynchronous resets, and the TAP's ``tdo`` register, which
runs on the falling edge of ``tck``.

===== ======== ======
chain clock    flops
===== ======== ======
32    ``clk``  2,790
33    ``clk``  2,791
34    ``clk``  2,791
35    ``clk``  2,791
36    ``pclk`` 1,430
37    ``tck``  40
===== ======== ======

The scan shift simulation passes all 38 chains through the routed top and
slice netlists (5,590 shift cycles), and fails, as it must, when two scan
inputs of the top are swapped. The stitched netlist is equivalent to the
RTL with ``scan_en`` held at 0 and the slices compared at their pins, and
the same job fails on a netlist with one inverter turned into a buffer.

The first crossing run found the MBIST flags ``active``, ``done`` and
``refused`` entering their synchronizers straight from a decode of the
controller's state. Its binary code passes through the code of REFUSED
when RUN goes to FINISHED, so the TAP could see a refused pulse. Each flag
now leaves ``clk`` from a flop. Every crossing is listed in the sign-off
configuration: the levels and Gray pointers as synchronized, the queue
words and the MBIST fail bits as qualified by the synchronized write
pointer or ``done``, ``rst_n`` and ``presetn`` through their reset
synchronizers, and ``trst_n`` into the TAP with its reason. The shift mode
only shifts the chains, so sign-off searches no crossing in it.

The previous timing run failed hold in shift on 153 endpoints (-429 ps at
SS), all functional paths between clocks such as ``u_tap.mbist_request`` to
``u_mbist_request_at_core.stage[0]``. With the hold bound between clocks
in the shift constraints these are gone, and the new shift paths along the
chains are repaired in the flow, which leaves ``scan_en`` free.

========================== ============ ============ ============
top on the slice views     setup SS     hold SS      hold FF
========================== ============ ============ ============
before, shift              +2.80 ns     -429 ps      -254 ps
development slice, func    +20.6 ps     +21.6 ps     +6.1 ps
development slice, shift   +2.78 ns     +21.6 ps     +6.1 ps
routed slice, func         +1.1 ps      +28.4 ps     +15.2 ps
routed slice, shift        +2.79 ns     +28.4 ps     +15.2 ps
port buffers kept, func    +93.6 ps     +12.5 ps     +5.6 ps
port buffers kept, shift   +2.77 ns     +27.0 ps     +5.6 ps
========================== ============ ============ ============

The last build also passes sign-off's electrical, parasitics and corner
checks. Its constraint, clock and exception checks were still running when
this record was written, and the worst hold at FF (``scan_in[23]`` into
``u_slice5``) leaves only 5.6 ps.

On the routed slice, sign-off's electrical check found ``axi_rd_rvalid``
wired to a NAND gate with no port buffer. The port buffering had given it
one, and timing-driven global placement took it out again. Global
placement now gives every signal port that lost its buffer a new one. The
same run timed ``scan_en`` into the ``pclk`` flops at +1.1 ps, the worst
setup slack of the top, because those paths fell under the one-period
bound between ``clk`` and ``pclk`` that is meant for the synchronized
crossings. The functional constraints now give them the eight core periods
that the ``clk`` flops already had, since ``scan_en`` switches only while
the tester runs every clock at 10 ns, and the shift mode times them there.

The sign-off routing check fails on 16 end-of-line markers on M4, two at
each slice's ``clk`` pin. The slice abstract keeps the pin's own wire as an
obstruction that reaches 11 nm past the pin (127.189 to 127.44 um against
a pin from 127.2), so once the top connects the pin the obstruction lies
in the pin's end-of-line keep-out. The router's own checker does not report
it. The abstract has such a stub at every pin (869 of them). With a copy of
the abstract that leaves out obstructions overlapping a pin of their layer,
the check's tile over slices 0, 1, 4 and 5 showed no marker at a clock pin,
where it had shown eight. The markers stay until the slice views leave the
stubs out.
