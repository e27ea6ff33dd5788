Closure build on the 5 to 1 outline
===================================

This build carries the revised floorplan (chains on half strap pitches, the
north strip and a buffer at every port), the chain's clock and repair
changes, scan-enable timing in shift and the routed-database ECO stage. Both
levels were built by ``make gds-agc`` with ``THREADS=6`` and signed off with
``make signoff-chain`` and ``make signoff-agc``. The own checks of
``checks/`` then ran on the same databases and on the netlists and parasitics
that sign-off wrote.

Outline
-------

The chain steps by 14.5 TopMetal1 pitches, so chains 1 and 3 stand on half
pitches, and the band and strip draw each chain's straps on its own tracks
(``doc/plan.rst``). The grid stage met every chain strap pin with a top strap
of its own net at both edges:

::

    u_chain1: TopMetal1 straps 4.00 um wide from 32.00 um on a 76.80 um pitch, GROUND first
    band straps joined to chain strap pins: 224
    every chain strap pin continues in a top strap
    north strip: 3 rows from 1016.82 um over the chains

=================================  ========================  ========================
Figure                             Third top build           Closure build
=================================  ========================  ========================
chain die                          1,055.20 x 876.96 um      1,093.60 x 842.94 um
chain die area                     925,368 um2               921,839 um2
top die                            4,981.92 x 1,047.06 um    5,135.52 x 1,031.94 um
top die area                       5,216,369 um2             5,299,549 um2
ratio                              4.76 to 1                 4.977 to 1
port buffers                       124 (456 ports without)   580 (every port)
=================================  ========================  ========================

All 260 baseband buffers were legalized in the strip and the 320 others in
the band. The top's global route has no overflow on any layer (Metal3 45.8%,
Metal5 25.4% of their resources).

Sequencer placement
-------------------

The first placement of the revised top put ``u_chain3``'s whole sequencer at
x = 2,280 um, beside the register block, 2.5 mm from its tap. The tree stage
moves a sequencer's registers and the logic that only they read to the tap,
and it left behind the cells that the register block drives too, so both
enable registers missed setup by up to 1.937 ns after the tree:

::

    g_sequencer[3].u_sequencer.state[0]_reg/Q   at x 4,811 um
    _22540_/Y (sg13g2_nand2_1)                  at x 2,294 um
    ... 24 repeaters back east ...
    g_sequencer[3].u_sequencer.histogram_enable_reg/D   slack -1.937

The floorplan now holds each chain's two gates and its sequencer's 11
registers in a 120 um region under the chain's clock pins, which the tree
stage drops. The sequencer's logic then stays beside it (x 4,715 to 4,770 um),
and setup after the tree is +0.065 ns at slow.

ECO stage
---------

The ECO stage repairs the routed database from its own extraction, then
destroys and reroutes the touched nets. Extraction rewrites the wires that it
reads: with ``extract_parasitics`` in the same session, the router stopped on
its first pass:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(40.455, 349.44) end=(40.8, 349.86), layer Metal2 on net net1964
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(752.16, 842.1) end=(752.64, 842.52), layer Metal4 on net bb_data[31]

These are the SRAM and port pins of the earlier attempt. The extraction now
runs in a stage of its own (``flow/route_rc.tcl``), and the ECO reads its
SPEF. On the chain, the ECO found the SRAM write-data hold miss that the
global-route estimates had not (-0.007 ns at slow, where sign-off read
-0.004 ns) and added 27 hold buffers. A first version let the hold buffers
spend setup, which took a bank's count path from +0.479 to +0.200 ns, so
hold repair keeps 0.25 ns of setup margin, as at global route.

Chain
-----

The chain's whole run gives SIGNOFF PASS (``make signoff-chain``, recorded
with ``--record``). Setup at func slow went from -0.097 ns on the second pass
to +0.259 ns: no ``sg13g2_buf_1`` in repair, a second hold repair at global
route, and the levelling buffers of ``clk_histogram`` placed in the middle of
their loads. Before the ECO, sign-off read one hold miss at the SRAM write
data (``u_histogram.gen_bank[3].u_bank.u_sram.u_sram/B_DIN[6]``, -0.004 ns at
slow), since the SRAM clock pins now stand level with their registers.

=================================  ==================  ==================
Figure                             Second pass         Closure build
=================================  ==================  ==================
die                                1,055.20 x 876.96   1,093.60 x 842.94
cells placed                       30,288              30,344
partition utilization, floorplan   51.9%               52.13%
setup slack, func slow             -0.097 ns, 1 end    +0.259 ns
hold slack, worst corner           +0.050 ns           +0.057 ns (fast)
power at typical                   60.43 mW            61.04 mW
IR drop, VDD and VSS               0.15%               0.068% and 0.078%
DRC (with the extra rules), LVS    clean               clean
lines, branches                    100%, 98.3%         100%, 98.3%
mutants, all and control           86.7%, 95%          100%, 100%
=================================  ==================  ==================

The mutant figures are with the chain's own bench (``afton_chain_tb``); by
the top's bench alone they are 93.3% and 95.0%.


Top
---

The top's whole run gives SIGNOFF PASS with the kit's main DRC rules
(``make signoff-agc``, recorded with ``--record``). It took three builds:

- The first build of the revised floorplan passed every check but
  ``electrical``: a table's ``A_DOUT[35]`` drove a repeater 300 um away at
  71.66 fF against the SRAM's 64 fF at slow (``repair_design`` does not
  buffer an SRAM output, and the flow's extraction read 64.9 fF, under the
  1.12 scaling of sign-off's slow corner). Its own checks then failed on
  ``clk_smp`` skew (0.660 ns) and on one flat shift hold path
  (``apb_penable`` to ``u_apb_slave.state[1]_reg``, -0.013 ns at fast).
- The skew came from the chains' two trees: every histogram tree ended
  0.24 ns later than its canceller tree in the flat view, and the gates reach
  both chain pins alike. The tree stage now delays each chain's shallower
  clock pin by one buffer, to the other pin's figure from the latency files.
  The shift hold miss came from the shift mode's reference, scan_clk's mean
  arrival over the whole block, which the ``pclk`` registers stand 0.35 ns
  behind; the tree stage repairs the APB inputs' hold as if they changed
  0.4 ns before ``pclk``'s mean arrival.
- The ECO now buffers every SRAM output pin whose load, scaled by 1.12, comes
  within 2% of 64 fF. On the last build it buffered ``A_DOUT[35]`` (64.9 fF
  in the flow's extraction) and left the chain unchanged.

=================================  ====================  ====================
Figure                             Third top build       Closure build
=================================  ====================  ====================
die                                4,981.92 x 1,047.06   5,135.52 x 1,031.94
cells placed                       --                    21,785
setup slack, worst mode, corner    +0.065 ns             +0.257 ns
hold slack, worst mode, corner     +0.015 ns             +0.027 ns (shift fast)
electrical                         456 ports, 2 pins     pass
power, whole block, typical        --                    284.2 mW
IR drop, VDD and VSS               --                    0.321% and 0.302%
DRC (main rules), LVS              4 M4.d (extra)        clean
lines, branches                    98.8%, 98.6%          98.8%, 98.6%
mutants, all and control           96.7%, 95%            96.7%, 95%
=================================  ====================  ====================


DRC at the top
--------------

Two findings decided the top's DRC:

- The four M4.d markers of the last two top runs are the router's
  minimum-area patch on the chain's net ``adc_data[40]``, on the Metal4
  landing of a via stack at (993.6, 3.36) um in the chain. With its two via
  pads the patch is one 0.1459 um2 polygon, in the chain's GDS and in the
  top's. The top's DRC reads sign-off's reduced view of each chain, which
  keeps the chain's Metal4 within about 2.84 um of the top's own metal and
  drops it beyond 3.2 um. The patch comes within 2.79 um of the top's wires
  at ``adc_data[47]`` and ``power[0]``, so it is kept, but its via pads are
  dropped, and it reads 0.114 um2. The layout is not changed for it.
- The extra deck that never finished (``extra4``) holds LU.c and LU.c1. Its
  step ``NAct.ext_interacting(Abut_PWell_Tie)`` tests every active shape
  against substrate-tie strips that run a whole row in one polygon. On
  full-height windows of the third top build it took 1.8 s at 125 um, 11.3 s
  at 250 um, 64.8 s at 500 um, 364 s at 1,000 um and 2,029 s at 2,000 um,
  about 5.6 times per doubling, or 3.5 to 5.4 hours at the top's rows. The
  chain, with 1,055 um rows, runs all of ``extra4`` in 439 s.

The top's sign-off therefore runs the kit's main rules as a release does
(``decks.extra_rules = false``, with its reason in ``signoff/afton_agc.toml``),
each chain runs every rule in its own sign-off, and the own check
``make extra-drc`` runs the extra rules on the top's GDS in windows.

Own checks
----------

The own checks ran on the closure build's databases and on the netlists and
parasitics that sign-off wrote (``make flat-timing`` and the others).

=====================  ======  ======================================================
Check                  Result  Figures
=====================  ======  ======================================================
``flat-timing``        PASS    setup +0.257 ns, hold +0.040 ns (func), +0.010 ns (shift),
                               ``clk_smp`` skew 0.557 ns at slow (0.660 before the pin
                               delays), 0.293 ns at fast
``trunk-report``       PASS    insertion 3.384 to 3.941 ns at slow, ``pclk`` skew
                               0.153 ns, 90.0% gated, gate enables +4.157 ns setup and
                               +2.243 ns hold at slow, +0.882 ns hold at fast
``clock-slew``         PASS    every clock pin within 0.5 ns (the chain's levelling
                               buffers now stand at their loads)
``scan-shift``         PASS    every one of the ten chains shifts a pattern through, end to end
``four-state``         PASS    no control output unknown after reset (Icarus)
``topmetal2``          PASS    no TopMetal2 shape in either GDS
``utilization``        PASS    chain 63.21% after routing, busiest band cut 408 nets (58.9%)
``extra-drc``          PASS    6 windows of the whole top GDS, 272 rules, no marker in any core, 48 to 58 minutes a window at 6 jobs
=====================  ======  ======================================================

The band's busiest cut moved from 439 nets (63.3%) on the third top build to
408 (58.9%), at 2,118.4 um, just west of the center. At placement it held 389
nets (56.1%). The ADC buffers stand in the band's lowest rows and add no
east-west net, and the strip takes the baseband buffers off the band.

