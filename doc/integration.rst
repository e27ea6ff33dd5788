Afton-AGC integration notes
===========================

``afton_agc`` is one hard block, a strip of 5,135.52 x 1,031.94 um, placed
between the four ADCs and the baseband demodulator. It holds four copies of the
hardened chain ``afton_chain`` (``u_chain0`` to ``u_chain3``, west to east) and
the top logic in a center region and a band along the south edge. The ports and registers
are specified in ``doc/interface.rst`` and the function, clocking and floorplan
in ``doc/plan.rst``.

Hand-off
--------

``make handoff`` writes every view that chip integration reads into one
folder, ``build/handoff`` (``HANDOFF_DIR``), from the final databases of a
build folder (``HANDOFF_BUILD``, default ``build``). With the default folder,
make first brings ``gds-agc`` and ``abstract-chain`` up to date, and any other
folder is taken as it stands. The rules are in ``flow/handoff.mk`` and the
scripts in ``flow/handoff/``.

=========================  =====================================  ==============================================
View                       Files in ``build/handoff``             Made from
=========================  =====================================  ==============================================
GDS of the block           ``gds/afton_agc.gds``                  copy of ``build/afton_agc/final.gds``
                                                                  (``gds-agc``), chains merged in
LEF of the block           ``lef/afton_agc.lef``                  ``write_abstract_lef`` on ``final.odb``, with
                                                                  supply pins and obstructions redrawn
                                                                  (``abstract.tcl``)
Liberty of the block       ``lib/afton_agc_{slow,typ,fast}.lib``  ``write_timing_model`` on ``final.odb`` with
                                                                  that corner's SPEF and the functional
                                                                  constraints, one corner a session
                                                                  (``liberty.tcl``), its clock tree path
                                                                  arcs written again from the trunk report
                                                                  (``clock_arcs.tcl``)
netlists                   ``netlist/{afton_agc,afton_chain}.v``  copies of the final stage's ``final.v`` and
                           and ``.pg.v``                          ``final.pg.v``
SPEF                       ``spef/<design>.<corner>.spef``        sign-off's own extraction
                                                                  (``signoff run --only parasitics``) of each
                                                                  level's ``final.odb``
standalone constraints     ``sdc/<design>.<mode>.<corner>.sdc``   ``constraints/<design>.<mode>.sdc``, with the
                                                                  clock arrival at a functional reference
                                                                  register written as numbers (``sdc.tcl``)
chain abstracts            ``lef/afton_chain.lef``,               copies from ``abstract-chain``
                           ``lib/afton_chain_<corner>.lib``
pin orders                 ``pins/afton_agc.pins``,               copies of ``flow/*.pins``
                           ``pins/afton_chain.pins``
trunk report               ``trunk/``                             ``make trunk-report`` (``checks/timing.mk``)
                                                                  on the hand-off's own extraction of both
                                                                  levels: tables at slow and fast, and the
                                                                  Liberty's clock figures
                                                                  (``ideal_<corner>.csv``) at all three
                                                                  corners
=========================  =====================================  ==============================================

``MANIFEST.txt`` gives the SHA-256 of every file, and ``checks/`` holds each
check's result with its verdict on the last line, summed up in
``checks/summary.txt``. The make target fails when one check fails, and
every view is still written.

The text views that the chip team integrates are committed in ``views/``
(``make views``, which copies them only after ``make handoff`` has passed):
the block LEF, the standalone constraints of both modes at three corners,
the pin order, the trunk report and the block's Liberty at three corners
(485 kB each). Sign-off's ``rebuilt`` check (``signoff/afton_agc.toml``)
compares each with the one that ``make handoff`` has just built from the same
layout, so a change of view shows in the top's sign-off. ``make signoff``
therefore builds the hand-off before the top's sign-off. GDS, netlists and
SPEF are not committed.

Checks
~~~~~~

==========================  ============================================================================
Result in ``checks/``       Rule
==========================  ============================================================================
``abstract.txt``            Every signal pin of the LEF lies on the edge that ``flow/afton_agc.pins``
                            gives it, in the file's order along that edge. VDD and VSS have
                            TopMetal1 shapes. Metal1 to TopMetal1 are obstructed, no TopMetal1
                            obstruction touches a supply strap, and nothing lies on TopVia2 or
                            TopMetal2. Every input pin gives a gate area (``ANTENNAGATEAREA``),
                            except the two that reach no gate (``apb_paddr[1:0]``), which must
                            give none. An unknown LEF statement fails.
``sdc_<d>_<m>_<c>.txt``     On the same database and SPEF, every port's setup and hold slack under
                            the standalone file is within 0.5 ps of its slack under the committed
                            file with each clock's ``-reference_pin`` set to the standalone file's
                            reference register.
``liberty_<c>.txt``         The block's Liberty, timed in a wrapper with the standalone functional
                            constraints, gives every port's setup and hold slack within 10 ps of the
                            layout's, both without derates and input drivers.
``budgets_<c>.txt``         With the constraints' own derates and drivers, every port budget of
                            ``signoff/afton_agc.toml`` (``[[timing.port]]``) has non-negative setup
                            and hold slack on the Liberty.
``clock_arcs_<c>.txt``      The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk_smp``
                            and ``pclk`` give the trunk report's figures at that corner for both
                            edges within 0.1 ps, the least arc is not above the greatest, and no
                            other pin has such an arc. A missing report, an unparsed report row or
                            an unparsed line in an arc fails.
``trunk_report.txt``        The trunk report passes on the hand-off's extraction: insertion, skew
                            and gated share within the requirements, and an arrival of both edges
                            at every sink for the Liberty's figures.
==========================  ============================================================================

``make handoff-selftest`` shows that the checks refuse bad inputs: an abstract
with a pin on the wrong edge and out of order, a missing pin, a TopMetal2
shape, no VSS, open layers, an unknown statement, an input without a gate area
and an unloaded input with one, a slack dump that has
drifted, lost a constraint, missed a budget and lost its end line, and the
clock pins of release 1.2's Liberty at fast, whose least ``clk_smp`` arc lies
above its greatest (``tests/cases/handoff_*``). The same pins with their arcs
written from the report must pass, and then fail without the report, with an
unparsed report row and with an unparsed line in an arc.

Results on the build of commit 34cfb8e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``make handoff`` on the build of commit ``34cfb8e``
(``runs/clock_slew.rst``), which is the release 1.4 design with the chain
clock tree change. In that build the chain's clock tree drives its nets that
span an SRAM with ``sg13g2_buf_16``. All 23 checks passed:

- The abstract has 585 signal pins, each on its edge and in its order, supply
  pins VDD and VSS on TopMetal1, and nothing on TopVia2 or TopMetal2.
- All 12 standalone files (two levels, two modes, three corners) give the
  committed files' port slack within 0.1 ps.
- Without derates and input drivers the Liberty gives the layout's slack at
  every port within 2.9 ps at all three corners.
- With derates and drivers the Liberty is optimistic at the inputs by up to
  0.48 ns of setup and 0.38 ns of hold at slow (``apb_psel``). At the outputs
  it differs from the layout by at most 21.9 ps.
- The clock tree path arcs of ``clk_smp`` and ``pclk`` equal the trunk
  report's figures to the last digit (0.1 ps) at every corner, and the trunk
  report passes on the hand-off's own extraction.

The views committed in ``views/`` are byte for byte those of this hand-off.

The worst port slack per budget, from the layout with the committed
constraints and from the Liberty with the standalone ones, in ns
(``checks/budgets_<c>.txt``):

====================  ==========  ==================  ==================  ==================  ==================
Ports                 Budget      Setup slow          Hold slow           Setup fast          Hold fast
                                  layout / model      layout / model      layout / model      layout / model
====================  ==========  ==================  ==================  ==================  ==================
``adc*``              0.4 / 3.3   2.8143 / 2.9270     0.4561 / 0.5765     3.4438 / 3.4925     0.3368 / 0.3886
``bb*``               3.7         2.0333 / 2.0517     0.5101 / 0.4936     2.7809 / 2.7870     0.2243 / 0.2194
``agc*``              2.9         2.9325 / 2.9511     0.4610 / 0.4445     3.6736 / 3.6797     0.1710 / 0.1661
``apb_*`` inputs      0 / 8.0     5.9993 / 6.4834     1.6031 / 1.9454     9.5344 / 9.7270     0.6382 / 0.7807
``apb_*`` outputs     8.0         10.7672 / 10.7885   0.5584 / 0.5402     11.3932 / 11.4011   0.1906 / 0.1854
``scan_in*``          0 / 1.0     2.3078 / 2.5009     0.3378 / 0.5257     4.6446 / 4.7265     0.0922 / 0.1754
``scan_out*``         1.0         2.4927 / 2.5116     0.7391 / 0.7212     4.4586 / 4.4650     0.2485 / 0.2442
====================  ==========  ==================  ==================  ==================  ==================

Notes on the views
~~~~~~~~~~~~~~~~~~

- The SPEF files of one level come from a single extraction. The slow and
  fast files differ from the typical one only in their ``*C_UNIT`` line
  (1.12 and 0.88 PF), which a reader must honour.
- Each input pin of the LEF that reaches a gate carries its antenna figures,
  as the kit's SRAM views do: ``ANTENNAPARTIALMETALAREA`` for the block's own
  metal on that pin's net, one line a layer, ``ANTENNAMODEL OXIDE1`` and
  ``ANTENNAGATEAREA``, the sum of the gate areas behind the pin
  (``flow/pin_antenna.py``). The chip's router must count the partial metal
  into each cumulative ratio. OpenROAD's checker reads only the gate area of a
  block's pin; a chip checked with it should lower each gate area by the
  partial metal over 200, as this block's own flow does for its chains
  (``runs/antenna.rst``). Outputs carry no diffusion area, so a checker
  treats them as unprotected.
- The supply pins of the LEF are every TopMetal1 shape of VDD and VSS, the
  top's straps in the band and the channels and the chains' own, so that
  TopVia2 can land anywhere along them. TopMetal1 is obstructed between the
  straps, one minimum spacing (1.64 um) clear of them.
- The Liberty covers the functional mode. ``write_timing_model`` leaves the
  derates out of its arcs, so the chip must apply its own 5% derates to the
  block as to any cell. Its setup and hold constraints stay underated even
  then, so the inputs come out optimistic by the derate of the path inside the
  block, which ``budgets_<c>.txt`` shows against the layout.
- The port drivers of the constraints are left out of the Liberty, because
  the model would otherwise count them into every input arc.
- The clock tree path arcs of ``clk_smp`` and ``pclk`` give the earliest and
  the latest sink of the trunk report, flops and SRAMs in the top and inside
  the four chains, for each edge at the pin. ``min_clock_tree_path`` is the
  earliest sink's early arrival and ``max_clock_tree_path`` the latest sink's
  late arrival. Like the model's other arcs they are measured without derates
  and without a port driver, from an ideal edge at the pin, so they lie about
  5% below the trunk report's tables, which carry sign-off's late derate and
  an ``sg13g2_buf_4`` at the pin. ``write_timing_model``'s own arcs count a
  chain's clock pin as a sink without the tree behind it (see Release 1.2),
  and are replaced.
- ``rst_smp_n`` and ``presetn`` are bounded by
  ``set_max_delay -ignore_clock_latency``, which the model turns into a setup
  arc against the clock, so they are left out of the model's comparison.
- A standalone constraint file names its design, mode and corner, the script
  and the committed file it was generated from. For each clock it gives the
  late and the early arrival at one reference register, the functional
  register nearest the clock's mean arrival, and names that register in a
  comment, so one file holds for one build and one corner. Spare flops
  (``spare_*``) are never taken, because a metal change that puts one to use
  would move the reference. The committed constraints, which sign-off reads,
  take the nearest of all registers, spares included, and
  ``checks/summary.txt`` lists both where they differ.

The hand-off checks leave out the following:

- The GDS and the netlists are copies. Sign-off's DRC, LVS, equivalence and
  gate-level runs judge the same files.
- The chain's Liberty is the flow's own and is not compared with its layout
  here.
- No Liberty is written for the shift mode.

The views are handed over from the best routed database. The block counts as
signed off only when one sign-off run passes at every level, and until then
its open items are handed over with it.

Clock figures on the layout of commit 34cfb8e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's standalone files of the build of commit ``34cfb8e``
(``runs/clock_slew.rst``) take these reference registers (clock pin ``CLK``
of each), as ``checks/summary.txt`` lists them:

=============  ===================================================  ===============================
Corner         ``clk_smp`` (func)                                   ``pclk`` (func)
=============  ===================================================  ===============================
slow           ``g_sequencer[1].u_sequencer.state[0]_reg``          ``request_write_data[29]_reg``
typ            ``u_register_block.table_data_high[5]_reg``          ``request_address[8]_reg``
fast           ``broadcast[8]_reg``                                 ``apb_reset_n_reg``
=============  ===================================================  ===============================

In shift, ``scan_clk`` is referred to ``g_band[2].u_band.gain[4]_reg`` at
slow, ``nco_step[26]_reg`` at typ and ``g_band[3].u_band.mu[0]_reg`` at fast.
The committed constraints take the same register as the standalone files for
every clock, mode and corner, so the summary names no other one. A later
metal revision can move the mean arrival and so the choice, and its hand-off
summary names the registers it took.

The clock tree path arcs written on that layout, in ns, against
``write_timing_model``'s own (``build/handoff_work/liberty``):

======  ======================  ======================  ======================  ======================
Corner  ``clk_smp`` min rise    ``clk_smp`` max rise    ``pclk`` min rise       ``pclk`` max rise
        written / own           written / own           written / own           written / own
======  ======================  ======================  ======================  ======================
slow    3.2141 / 1.81079        3.6190 / 3.53850        4.9468 / 4.94678        5.0679 / 5.06786
typ     2.0052 / 2.00522        2.3292 / 1.17802        3.0458 / 3.04582        3.1219 / 3.12187
fast    1.3561 / 1.35613        1.6094 / 0.80585        2.0370 / 2.03697        2.0882 / 2.08824
======  ======================  ======================  ======================  ======================

``pclk`` reaches only top registers, and there ``write_timing_model``'s arcs
equal the report's figures within 0.05 ps at every corner and edge, so both
are read under the same conditions. The ``clk_smp`` arcs differ where the
earliest or the latest sink lies inside a chain, which the tool sees only as
the chain's clock pin. At the typ and fast corners the tool's own least
``clk_smp`` rise arc lies above its greatest.

Placement
---------

- The block stands with its south edge on the ADC row and its north edge on
  the baseband. Each ``u_chain<k>`` stands above ADC ``k``.
- ``adc<k>_data`` and ``agc<k>_gain`` sit on the south edge under chain ``k``,
  in the ADC lane order of the pin file. ``bb<k>_data`` and ``bb<k>_valid`` sit
  on the north edge above it.
- ``clk_smp`` and ``rst_smp_n`` sit at the middle of the south edge. The APB
  ports, ``pclk``, ``presetn``, ``scan_clk`` and the other scan ports sit at
  the west end.
- The top routes signals on Metal1 to Metal5 and on TopMetal1, so the chip
  routes nothing over the block below TopMetal2.

Clocks
------

===============  ==========  ================================  =================================
Clock            Frequency   Pin                               Use
===============  ==========  ================================  =================================
``clk_smp``      136.5 MHz   middle of the south edge          every datapath register and SRAM
``pclk``         50 MHz      west end                          APB slave, asynchronous to
                                                               ``clk_smp``
``scan_clk``     25 MHz      west end                          both clock roots in scan shift
===============  ==========  ================================  =================================

The insertion delay of ``clk_smp`` is at most 5.1 ns at the slow corner to
every flop and SRAM, and the trunk report gives the measured figure per tap.
In the trunk report that is handed off (``views/trunk``, from
``make trunk-report`` on the build of commit ``34cfb8e``,
``runs/clock_slew.rst``) it is 3.397 to 3.822 ns at slow (mean 3.662 ns) and
1.432 to 1.697 ns at fast, with a skew of 0.425 and 0.265 ns over the top and
all four chains. ``pclk`` reaches its registers at 5.220 to 5.346 ns at slow,
and the worst regional gate enable slack is +4.162 ns of setup (canceller
gate 1, slow) and +0.814 ns of hold (reference gate, fast).
The chip must match this insertion in the ADC and baseband clock trees. The
block's port budgets then count from ``clk_smp`` at its own flops, and they
hold across the boundary without further margin. The constraints assume a
setup uncertainty of 220 ps and a hold uncertainty of 50 ps on every clock.

Port timing
-----------

Budgets hold at the slow corner (1.08 V, 125 C), and hold is also met at the
fast corner. Every input is taken as driven by an ``sg13g2_buf_4`` and every
output as loaded with 20 fF.

============================  ==============================================  ================================
Ports                         Budget                                          Counted from
============================  ==============================================  ================================
``adc<k>_data``               valid 3.3 ns after the clock, held 0.4 ns       ``clk_smp`` at the block's flops
``bb<k>_data``,               output delay 3.7 ns                             ``clk_smp`` at the block's flops
``bb<k>_valid``
``agc<k>_gain``               output delay 2.9 ns                             ``clk_smp`` at the block's flops
``apb_*``                     input and output delay 8 ns                     ``pclk``
============================  ==============================================  ================================

Resets
------

- ``rst_smp_n`` and ``presetn`` are asynchronous and active low. Both are
  synchronized inside, so they may be released in any cycle and in either
  order.
- ``rst_smp_n`` must stay low for at least 32 ``clk_smp`` cycles and
  ``presetn`` for at least 8 ``pclk`` cycles. The clocks must run during the
  reset, because the resets act synchronously.
- An APB access that starts within 5 ``pclk`` cycles after ``rst_smp_n`` rises
  can still end with ``apb_pslverr``. SRAM contents survive both resets.

Supply
------

The block's grid ends on TopMetal1. Vertical TopMetal1 straps at a 76.8 um
pitch run across the whole block, over the chains too, and the chip's
TopMetal2 grid must run across them and feed every strap through TopVia2. The
block has no TopMetal2 shape and draws nothing on that layer. The chip's
TopMetal2 lines over the block must keep the kit's rule TM2.bR (5 um between
lines where one is wider than 5 um and they run side by side for over 50 um).

The block keeps its static drop within 3% per rail, counted from the TopVia2
landings. The drop of the chip's own grid up to those landings comes on top.

Scan
----

=========================  =========================  =========================
Port                       Functional mode (func)     Scan shift (shift)
=========================  =========================  =========================
``scan_mode``              0                          1
``scan_en``                0                          1
``scan_clk``               unused                     25 MHz, at both roots
``scan_in``, ``scan_out``  unused                     ten chains
=========================  =========================  =========================

In shift every regional clock gate is open through its test enable. The shift
mode times ``scan_en`` as an input against ``scan_clk`` with the scan ports'
budget (10 ns outside the block), so its edges into and out of shift meet
setup and hold at every scan flop and gate. The chains are listed in
``doc/interface.rst``, and their lengths come from the stitched netlist. Only the functional and shift modes are timed. A capture
cycle on ``scan_clk`` is not one of the signed-off modes.

Release 1.4
-----------

Release 1.4 is a new full-mask base, base layout 2, built from scratch from
release 1.3's RTL (``runs/base_1_4.rst``). In base layout 1 the back-to-back
histogram SRAM banks of the chain abut, and the NWell and Metal2 of the two
SRAMs break the kit's NW.b and M2.b on both seams of every chain. No metal
change can move an SRAM, so in base layout 2 the banks stand 2.10 um apart.
The function is release 1.3's. For the chip team it changes:

- ``ID`` reads 0x41470202: base layout 2 in ``ID[11:8]``, ``REVISION`` 0 and
  two harmonics (``doc/interface.rst``, Register fields).
- Every mask is new, so the release 1.3 mask list no longer applies, and
  ``views/`` holds no mask list for release 1.4.
- The outline, pins, pin order and supply grid are those of release 1.3. The
  2.10 um gap between the banks lies inside the chain and is not seen at the
  block's boundary.

Synthesis of base layout 2 folds the constant bits of ``ID`` into the
read-back logic. A metal revision of this base therefore changes ``REVISION``
with spare read-back MUX2, as release 1.3 did, and not by moving tie
connections. Every spare of base layout 2 is free (``doc/plan.rst``, Spare
cells).

``flow/handoff/compare_views.py`` compared the 1.4 views with release 1.3's:

=========================  ==================================================
View of the top            Release 1.4 against 1.3
=========================  ==================================================
GDS, netlists, SPEF        a new layout at both levels, with every mask new
block LEF                  1.3's pins, geometry and obstructions. The partial
                           metal figures of 93 inputs changed, and the gate
                           area of ``scan_en`` is 0.1092 um2 (0.3146 in
                           1.3). ``scan_out[8]`` and ``scan_out[9]`` stand
                           elsewhere in the file.
pin orders                 equal to 1.3's
standalone constraints     the clock arrival lines and reference registers
                           only. The late arrival of ``clk_smp`` at slow
                           went from 3.6803 to 3.5073 ns, of ``pclk`` from
                           5.3348 to 5.2562 ns, and of ``scan_clk`` in shift
                           from 5.4408 to 5.2184 ns. Every reference register
                           is another one.
Liberty of the block       rewritten, with an area of 4,949,509.5 um2
                           (4,984,300.5 in 1.3). At slow 2,266 tables changed
                           on 580 pins, the largest the ``pclk`` setup
                           constraint of ``apb_paddr[9]`` (fall, +0.705 ns).
                           The ``clk_smp`` rise arcs at slow are 3.1479 and
                           3.6301 ns (3.3258 and 3.7834). Its checks against
                           the layout pass (23 of 23 hand-off checks).
trunk report               the same groups. ``clk_smp`` reaches its sinks at
                           3.328 to 3.834 ns at slow (3.515 to 3.995 ns in
                           1.3) with a skew of 0.506 ns (0.480), 89.9% gated
                           as before. Each canceller tap has 1,464 flops
                           behind it (1,466), and 191 of the 8,828 flops are
                           spares (199 of 8,836).
mask lists                 only in 1.3's views
=========================  ==================================================

Release 1.3
-----------

Release 1.3 is a metal revision of release 1.2: the same cells in the same
places at both levels, with new wires and vias on Metal1 to Metal5 and Via1
to Via4 only (``runs/metal_1_3.rst``). For the chip team it changes:

- ``ID`` reads 0x41471102. ``REVISION`` (``ID[15:12]``) is 1, and later metal
  revisions of this base raise it by moving tie connections
  (``doc/interface.rst``, Register fields).
- A window exponent written while a chain runs is held until the next start
  of any chain, so software that changed it only while the chains were idle
  sees no difference (``doc/interface.rst``, Window exponent hold).
- The masks: the mask order against release 1.2 is the mask list below.
  TopVia1 and TopMetal1, which carry the supply grid and the chains' supply
  pins, are unchanged, and so are the outline, pins, pin order and grid.

The mask list is written by ``make mask-list`` from the GDS of both releases,
the top's with its chains merged. Shapes are counted per layer, each shape
once:

=============  ==============  ==============
Layer          Chain: added,   Top with its
               removed         chains: added,
                               removed
=============  ==============  ==============
Metal1         49, 24          62, 33
Via1           42, 24          55, 33
Metal2         361, 327        498, 445
Via2           118, 108        164, 141
Metal3         321, 232        443, 306
Via3           65, 19          89, 27
Metal4         206, 41         270, 62
Via4           63, 7           80, 13
Metal5         107, 13         135, 26
=============  ==============  ==============

The views changed as follows against release 1.2's (``views/``):

=========================  ==================================================
View of the top            Release 1.3 against 1.2
=========================  ==================================================
GDS, netlists, SPEF        rebuilt from the changed layouts
block LEF                  the same pins, geometry, obstructions and antenna
                           figures; two pins stand elsewhere in the file,
                           because the database was read back from DEF
pin orders                 equal to 1.2's
standalone constraints     the reference register is now the functional
                           register nearest the mean arrival and is named in
                           each file; at typical ``pclk`` it moved from
                           ``spare_west_00_sdfrbpq_1_1`` to
                           ``request_address[12]_reg`` (3.6 ps later), and
                           the other arrivals moved by at most 0.1 ps
Liberty of the block       the ``clk_smp`` and ``pclk`` clock tree path arcs
                           are written from the trunk report at each corner
                           (``clk_smp`` rise at fast 1.396 to 1.675 ns, where
                           1.2 gave 1.409 above 0.806); the other arcs moved
                           with the new wires
trunk report               the same groups; a few figures moved by 1 ps; the
                           new ``ideal_<corner>.csv`` holds the insertion
                           that the Liberty's arcs carry
=========================  ==================================================

Release 1.2
-----------

Release 1.2 is a new base with the gain freeze in the RTL and spare cells at
both levels. For the chip team the block keeps release 1.0's and 1.1's
outline, pins, pin order and supply grid. ``views/`` holds the text views
that the chip integrates, and the top's sign-off fails when one of them no
longer equals the one built from the layout. ``flow/handoff/compare_views.py``
compared the 1.2 hand-off with release 1.1's:

=========================  ==================================================
View of the top            Release 1.2 against 1.1
=========================  ==================================================
GDS, netlists, SPEF        rebuilt, with the spares and their ties and 146
                           antenna diodes (``runs/antenna.rst``)
block LEF                  1.1's pins, geometry and obstructions; each of the
                           255 inputs that reach a gate now gives its partial
                           metal, oxide model and gate area (1,223 lines
                           added, none removed)
pin orders                 equal to 1.1's
standalone constraints     the clock arrival lines only: ``clk_smp`` late
                           arrival 3.6378 to 3.6803 ns at slow (+43 ps),
                           ``pclk`` 5.3227 to 5.3348 ns, ``scan_clk`` in
                           shift 5.3433 to 5.4409 ns; the reference registers
                           nearest the mean arrival are other ones
Liberty of the block       rewritten; area 4,962,218.5 to 4,962,021.0 um2,
                           2,034 tables changed on 580 pins at slow, the
                           largest ``clk_smp``'s ``max_clock_tree_path``
                           (rise, slow), 1.847 to 3.695 ns (see below); its
                           port checks against the layout pass (20 of 20
                           hand-off checks)
trunk report               made by the hand-off from its own extraction:
                           ``clk_smp`` 3.515 to 3.995 ns at slow, skew
                           0.480 ns, 89.9% gated, 199 spare flops among
                           8,836 sinks
scan chain 8               holds ``freeze_reg`` as in 1.1; spare flops are on
                           no chain
=========================  ==================================================

The clock arrivals moved because every spare flop is a sink of the tree, and
the top's spare flops hang on leaf buffers of their own that were added after
the tree was balanced. The standalone constraints take as reference the
register nearest the mean arrival, which can be a spare flop (in the first
1.2 candidate it was ``spare_band_17_sdfrbpq_1_0`` at slow); a later metal
change that moves that register's clock moves the reference too, and the
constraints are then written again.

The block Liberty's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
on ``clk_smp`` are not the block's insertion, and the chip must not balance
to them. ``write_timing_model`` picks the sinks with the least and the
greatest latency as ``report_clock_latency -include_internal_latency`` does,
but writes only the network part of that latency, without a macro's own
clock latency (OpenSTA's ``MakeTimingModel::makeClkTreePaths``). Read on the
hand-off's slow SPEF, the latest ``clk_smp`` sink of release 1.0 was a
chain's clock pin (``u_chain1/clk_histogram``, 1.94 ns to the pin and 1.81 ns
inside the chain), so the arc held only the top's part (1.847 ns); in the 1.2
candidate ``4c1a88f`` it was a band spare flop on a leaf buffer of its own
(``spare_band_00_sdfrbpq_1_0``, 3.90 ns), a plain register, so the arc held
about its whole arrival (3.712 ns). The arcs differ from
``report_clock_latency``'s figures by up to 0.19 ns, which was not explained.
In the release build the fast corner's arcs read 1.410 ns (min) and 0.812 ns
(max), the least one above the greatest, for the same reason: the earliest
sink by total latency is a top register and the latest a chain's pin. The
block's real insertion is the trunk report's, 3.5 to 4.0 ns at slow, and chip
timing should balance to that, as for release 1.0.

Spares
~~~~~~

``doc/spares_afton_agc.png`` and ``doc/spares_afton_chain.png`` show where
the spares stand, and ``make spare-check`` lists them by master and region
(``runs/base_1_2.rst``). A metal-only change of this block may touch Metal1
to Metal5 and Via1 to Via4. TopVia1 and TopMetal1 carry the supply grid and
the partitions' supply pins and stay as they are, and the block has no
TopMetal2, so the chip's TopMetal2 grid over the block is not affected. A fix
inside the chain changes the chain's own layout, which all four copies
share. A metal-only change routes new wires to gates, so it runs ``make
antenna`` again: sign-off's antenna deck counts a diode joined on any layer
and does not see a gate whose lower metal reaches its driver only through a
higher layer (``runs/antenna.rst``).

Release 1.1
-----------

Release 1.1 is release 1.0 with the gain freeze (``AGC_HOLDOFF.FREEZE``)
patched into the top's routed database as an all-layer ECO
(``eco/gain_freeze/README.rst``). The released base has no spare cells, so a
metal-only change was not possible: the patch adds cells on every layer. The
chain partitions are untouched, so their views (LEF, Liberty, GDS, netlist)
are those of release 1.0, and the top places them where it did.
``make handoff-eco`` writes the 1.1 views into
``build/handoff_gain_freeze/handoff`` and compares the top's block LEF and
standalone constraints with release 1.0's (``make handoff``).

=========================  ==================================================
View of the top            Release 1.1 against 1.0
=========================  ==================================================
GDS, netlists, SPEF        changed by the patch
block LEF                  equal to 1.0's
standalone constraints     the clock arrival lines only (6 to 12 a file): the
                           register nearest the mean ``clk_smp`` arrival is
                           another one, 10.7 ps earlier at slow
Liberty of the block       rewritten from the patched database; its checks
                           against the layout pass (19 of 19 hand-off checks)
pins, pin order, outline   unchanged (sign-off ``frozen``)
scan chain 8               one flop longer: ``freeze_reg`` follows
                           ``holdoff[15]_reg``
``ID``                     unchanged; software finds 1.1 by reading back
                           ``FREEZE``
=========================  ==================================================
