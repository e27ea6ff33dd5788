Afton-AGC releases
==================

Release 1.4
-----------

Release 1.4 of ``afton_agc`` is the commit tagged ``v1.4``. It is a new
full-mask base, base layout 2, built from scratch from release 1.3's RTL
with ``ID`` changed to base layout 2 and ``REVISION`` 0 (0x41470202). The
back-to-back histogram banks of each chain stand 2.10 um apart, where base
layout 1 abutted them and broke the kit's NW.b and M2.b on both seams.
``runs/base_1_4.rst`` records the fault, the trials, the build and the
figures. Its design and flow are those of ``797fcf0``.

Sign-off of 1.4
~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_ARGS=--record`` of ``aef02d0``, whose design and
flow are those of ``797fcf0``, ran at ``THREADS=6`` in the build folder in
which the trials had built each stage, every stage up to date by its stamp.
No clean-checkout run of release 1.4 was made. Both sign-off runs passed;
two own checks failed, so release 1.4 is not signed off.

==============  ====================  ==============
Level           ``make signoff``      Checks passed
==============  ====================  ==============
afton_chain     SIGNOFF PASS          28
afton_agc       SIGNOFF PASS          30
==============  ====================  ==============

The chain's ``drc`` runs the main and the extra rules. ``frozen``,
``goals`` of the metal revision and the mask list are release 1.3's and
build at its commit. ``runs/signoff.csv`` was written anew by that run.

Own checks of 1.4
~~~~~~~~~~~~~~~~~

=========================  ======  =================================================
Check                      Result  Figures
=========================  ======  =================================================
``macro-drc``              PASS    the kit's main and extra decks on windows of
                                   10 um around every SRAM at both levels, no
                                   marker; release 1.3 gave NW.b 8 and M2.b 1,044
                                   in the chain
``flat-timing``            PASS    setup +0.081 ns, hold +0.052 ns (fast), ``pclk``
                                   skew 0.127 ns at slow
``trunk-report``           PASS    ``clk_smp`` insertion 3.328 to 3.834 ns at slow,
                                   skew 0.506 and 0.307 ns, 89.9% gated
``clock-slew``             FAIL    0.504 ns at slow against 0.500 ns at
                                   ``clkbuf_leaf_49_clk_histogram_regs/A``, 3 pins
                                   in the chain and 12 at the top
``scan-shift``             PASS    all ten chains shift end to end (8,726 flops);
                                   193 spare flops on no chain
``four-state``             PASS    ``ID`` reads 0x41470202; no control output
                                   unknown after reset
``topmetal2``              PASS    no TopMetal2 shape
``utilization``            FAIL    busiest band cut 421 nets, 60.8% of the tracks,
                                   against 60%
``extra-drc``              PASS    6 windows, 272 rules, no marker, 49 to 56
                                   minutes a window
``antenna``                PASS    no gate over a limit in either layout
``spare-check``            PASS    no spare used; chain 2.24%, top 3.68% with ties;
                                   reach 145.6 / 145.5 um and 179.9 / 165.7 um
=========================  ======  =================================================

Hand-off views of 1.4
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote the 1.4 views, and all 23 hand-off checks passed. The
block LEF has 1.3's pins, geometry and obstructions, the pin order is 1.3's,
and the Liberty, standalone constraints and trunk report follow the new
layout (``doc/integration.rst``).

Still open in 1.4
~~~~~~~~~~~~~~~~~

- ``make clock-slew`` and ``make utilization`` fail (``signoff/pending``).
- A clean-checkout ``make signoff`` of release 1.4 was not run.
- ``macro_drc``: sign-off's DRC reads the kit's SRAMs as black boxes, and
  ``make macro-drc`` stands in (``signoff/pending``, a ``tool:`` row).
- The top's sign-off reads the kit's main DRC rules only; ``make
  extra-drc`` runs the extra rules on the top in windows.
- Review finding B1 of the spare plan, the held exponent after scan shift
  (M5) and the 1.0 bench weaknesses stand.

Release 1.3
-----------

Release 1.3 of ``afton_agc`` is the commit tagged ``v1.3``. It is the first
metal-only revision of release 1.2: the same cells in the same places at both
levels, with new wires and vias on Metal1 to Metal5 and Via1 to Via4, which
make two function changes with spare cells (the held window exponent and
``ID.REVISION``, ``doc/interface.rst``). ``runs/metal_1_3.rst`` records the
spare mapping, the trials, the build and the figures. Its design and flow are
those of ``55d75db``.

Sign-off of 1.3
~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_ARGS=--record`` of ``b81a2a2`` from a clean
checkout, into an empty build folder at ``THREADS=6``, built release 1.2's
layout from the RTL with ``eco/metal_1_3/rtl.patch`` taken out, found it
equal to release 1.2's build (``make base-equal``), made the metal revision
of both levels and ran every step in 241 minutes: 25 of 25 steps passed (the
last line read ``25 passed, 0 failed``). Its design and flow are those of
``55d75db``; the later commits change documents and the locked planned
cells, which set sign-off's size bar. Both levels' GDS equal byte for byte
those of an earlier clean build of ``4a5a6de`` (``runs/metal_1_3.rst``).
Sign-off was not run on the base, which release 1.2 signed off at its own
commit.

==============  ====================  ==============
Level           ``make signoff``      Checks passed
==============  ====================  ==============
afton_chain     SIGNOFF PASS          29
afton_agc       SIGNOFF PASS          31
==============  ====================  ==============

Both levels' runs hold ``frozen`` against release 1.2's database (ports,
pins, pin order, outline, clock tree, base layers, and TopMetal1 and TopVia1
unchanged), the goals of no cell added, removed, resized or moved and of at
most 31 (chain) and 16 (top) nets rerouted, and ``equiv`` against a
synthesis of the 1.3 RTL, and ``size`` with at most 1.5 times the planned
cells (top 14,049 against 21,000, chain 23,385 against 30,000).
``runs/signoff.csv`` was written anew by that run.

=====================================  ======================  ======================
Figure                                 1.2                     1.3
=====================================  ======================  ======================
chain setup slack, worst               +0.100 ns (func slow)   +0.100 ns (func slow)
chain setup slack, func typ and fast   +1.669 and +1.999 ns    +1.577 and +1.945 ns
chain hold slack, worst                +0.060 ns (fast)        +0.060 ns (fast)
top setup slack, worst                 +0.235 ns (func slow)   +0.235 ns (func slow)
top hold slack, worst                  +0.031 ns (shift fast)  +0.031 ns (shift fast)
static IR drop, top VDD                0.320%                  0.320%
power, typical                         287.7 mW                287.7 mW
placed cells, top and chain            22,860 and 31,109       22,860 and 31,109
nets rerouted, chain and top           --                      31 and 15
=====================================  ======================  ======================

The chain's setup at typical and fast moved because its worst path there is
now the new one, from the ``window_log2[1]`` pin through its pin buffer, the
spare MUX2 and about 240 um of new wire to the held register
(``runs/metal_1_3.rst``). At slow the readout's sum stays the worst path.

The mask order of the revision is ``views/mask_list/``: Metal1 to Metal5 and
Via1 to Via4 changed at both levels, and nothing else.

Own checks of 1.3
~~~~~~~~~~~~~~~~~

=========================  ======  =================================================
Check                      Result  Figures
=========================  ======  =================================================
``flat-timing``            PASS    setup +0.100 ns, hold +0.055 ns (func and shift
                                   fast), ``pclk`` skew 0.146 ns at slow
``trunk-report``           PASS    ``clk_smp`` insertion 3.515 to 3.995 ns at slow,
                                   skew 0.480 and 0.292 ns, 89.9% gated
``clock-slew``             PASS    every clock pin within 0.5 ns (worst 0.458 ns)
``scan-shift``             PASS    all ten chains shift end to end, bit 2's scan
                                   input now through the spare buffer
``four-state``             PASS    ``ID`` reads 0x41471102; no control output
                                   unknown after reset
``topmetal2``              PASS    no TopMetal2 shape
``utilization``            PASS    band cut 411 nets, 59.3% of the tracks
``extra-drc``              PASS    6 windows, 272 rules, no marker, 61 to 71
                                   minutes a window
``antenna``                PASS    the kit's rules read layer by layer: no gate over
                                   a limit in either layout, no diode added
``spare-check``            PASS    used spares counted apart (7 in the chain, 4 at
                                   the top); unused 1.83% and 2.85% of the cells,
                                   reach as in 1.2
``mask-list``              PASS    9 layers changed at each level, all in the set
``abstract-equal``         PASS    281 pins, none with moved antenna figures
``base-equal``             PASS    10 files equal to release 1.2's build
=========================  ======  =================================================

Every check's self-test passed in the same run.

Hand-off views of 1.3
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote the 1.3 views, and all 23 hand-off checks passed, the
new clock arc checks at slow, typical and fast among them. The block LEF has
1.2's pins, geometry, obstructions and antenna figures, with two pins written
elsewhere in the file; the pin orders are equal to 1.2's; the standalone
constraints name a functional reference register; the Liberty's
``clk_smp`` and ``pclk`` clock tree path arcs come from the trunk report
(``doc/integration.rst``).

Still open in 1.3
~~~~~~~~~~~~~~~~~

- Review finding B1 of the spare plan: no spare carries a new bit across
  the chain's edge.
- The held exponent after scan shift is not simulated (M5).
- The top's sign-off reads the kit's main DRC rules only; ``make
  extra-drc`` runs the extra rules on the top in windows.
- The 1.0 bench weaknesses stand.


Release 1.2
-----------

Release 1.2 of ``afton_agc`` is the commit tagged ``v1.2``. It is a new base,
rebuilt from scratch on release 1.0's outline: the gain freeze of release 1.1
is in the RTL (``rtl/`` equals the RTL that release 1.1 signed off), both
levels carry spare clusters for metal-only changes (``doc/plan.rst``, Spare
cells), the text views that the chip team integrates are committed in
``views/`` and compared by the top's sign-off (``rebuilt``), and the
abstracts carry antenna figures, with the top's antenna repair kept clear of
the kit's limits as its rule deck reads them layer by layer
(``runs/antenna.rst``). ``runs/base_1_2.rst`` records the trials, the build
and the figures. Its design and flow are those of ``8fef96d``.

Sign-off of 1.2
~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_ARGS=--record`` of ``8fef96d`` from a clean
checkout, into an empty build folder with an empty ``HOME`` at ``THREADS=6``,
built both levels and ran every step: all 20 steps passed in 109 minutes
(the last line read ``20 passed, 0 failed``). Both levels' GDS came out
byte-identical to the trial build's (``runs/antenna.rst``, A4), and the
chain's to the first candidate's (``4c1a88f``). The commits after
``8fef96d`` change only the records, the documents and ``runs/signoff.csv``,
which that run wrote.

An earlier clean-checkout run of ``4c1a88f`` (17 of 19 steps, with the
hand-off step's Makefile fault, ``runs/base_1_2.rst``) and one of
``5c70bb2`` (antenna trial A3: 19 of 20 steps passed, and ``make antenna``
failed on one gate at 206.1) are not the release.

==============  ====================  ==============
Level           ``make signoff``      Checks passed
==============  ====================  ==============
afton_chain     SIGNOFF PASS          29
afton_agc       SIGNOFF PASS          31
==============  ====================  ==============

The top's count includes ``rebuilt`` (the 15 committed views) and
``levels`` (the chain's run); ``record`` has nothing to judge in a run that
renews the record. ``runs/signoff.csv`` was written anew by that run
(``SIGNOFF_ARGS=--record``).

======================================  ======================  ======================
Figure of the top                       1.1                     1.2
======================================  ======================  ======================
setup slack, worst                      +0.183 ns (func slow)   +0.235 ns (func slow)
hold slack, worst                       +0.008 ns (shift fast)  +0.031 ns (shift fast)
static IR drop, VDD                     0.322%                  0.320%
power, typical                          284.2 mW                287.7 mW
placed cells, spares included           21,827                  22,860
spares and ties                         --                      813 (3.69%)
lines and branches covered              99.3% and 99.0%         99.7% and 99.4%
mutants, all and control                96.7% and 95.0%         96.7% and 95.0%
======================================  ======================  ======================

The chain is the one of the first 1.2 candidate (``4c1a88f``), byte for byte:
its worst setup is +0.100 ns (+0.259 in 1.0 and 1.1), on the readout's sum of
the four banks, and its worst hold +0.060 ns. ``runs/base_1_2.rst`` lists
every figure of both levels against 1.1's, with the reason for each move over
10 ps.

Own checks of 1.2
~~~~~~~~~~~~~~~~~

=========================  ======  =================================================
Check                      Result  Figures
=========================  ======  =================================================
``flat-timing``            PASS    setup +0.100 ns, hold +0.055 ns (func and shift
                                   fast), ``pclk`` skew 0.146 ns at slow
``trunk-report``           PASS    ``clk_smp`` insertion 3.515 to 3.995 ns at slow,
                                   skew 0.480 and 0.292 ns, 89.9% gated
``clock-slew``             PASS    every clock pin within 0.5 ns (worst 0.458 ns)
``scan-shift``             PASS    all ten chains shift end to end; 201 spare flops
                                   on no chain
``four-state``             PASS    no control output unknown after reset
``topmetal2``              PASS    no TopMetal2 shape
``utilization``            PASS    busiest band cut 411 nets (59.3%)
``extra-drc``              PASS    6 windows, 272 rules, no marker, 47 to 55
                                   minutes a window
``antenna``                PASS    no gate over the kit's antenna limits read layer
                                   by layer, at the top and in the chain
``spare-check``            PASS    chain 2.36%, top 3.69% with ties; reach 148.3 /
                                   146.0 um and 169.1 / 165.3 um; its self-test
                                   fails as it must
=========================  ======  =================================================

Open items of 1.2
~~~~~~~~~~~~~~~~~

- ``top_extra_rules`` stays open as for 1.0 and 1.1: the top's sign-off reads
  the main DRC rules, and ``make extra-drc`` runs the extra rules in windows.
- The top's worst hold is +0.031 ns (shift, fast, ``scan_in[8]`` to
  ``agc0_gain[5]_reg``) and its worst setup +0.235 ns (the register block's
  ``step[7]`` to ``table_data_low[29]``). The flow repairs hold to 0.05 ns on
  its own extraction.
- The 1.0 bench weaknesses stand, and other seeds' draws left survivors
  outside the changed modules.
- Review findings B1, B3, B8, B9, B10 and B15 of the spare plan are not done.
- The block Liberty's clock tree path arcs on ``clk_smp`` hold only the
  network part of the latency of the sinks that ``write_timing_model`` picks,
  so they are not the insertion, and at fast the least reads above the
  greatest (``doc/integration.rst``). The trunk report gives the insertion.
- OpenROAD's antenna checker reads a few percent under the kit's rule deck
  read layer by layer, once 16% under (``runs/antenna.rst``); the top's flow
  keeps 20% in hand, and ``make antenna`` judges the result.

Hand-off views of 1.2
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote the 1.2 views, and all 20 hand-off checks passed, the
trunk report among them. The block LEF keeps release 1.1's pins, geometry
and obstructions, and now gives each input pin that reaches a gate its
antenna figures. The pin orders are equal to 1.1's. The standalone
constraints differ only in their clock arrival lines and the reference
registers that they name. ``doc/integration.rst`` lists what changed for the
chip team.

Releases by commit
~~~~~~~~~~~~~~~~~~

A fresh checkout holds no tags, so each release is found by its commit. Each
builds from its own commit with ``make signoff``; the gain freeze ECO of 1.1
builds only at 1.1's commit, and the metal revision of 1.3 only at 1.3's,
whose Makefiles include them.

=========  ===========  ===========================================
Release    Tag          Commit
=========  ===========  ===========================================
1.4        ``v1.4``     ``797fcf0`` (design and flow)
1.3        ``v1.3``     ``55d75db`` (design and flow)
1.2        ``v1.2``     ``8fef96d`` (design and flow)
1.1        ``v1.1``     ``52a91ca`` (design, flow and ECO of ``e2d4e7e``)
1.0        ``v1.0``     ``9c16a12`` (design and flow of ``98f2615``)
=========  ===========  ===========================================

Release 1.1
-----------

Release 1.1 of ``afton_agc`` is the commit tagged ``v1.1``. It is release 1.0
with the gain freeze (``AGC_HOLDOFF.FREEZE``, ``doc/interface.rst``) patched
into the top's routed database as an all-layer ECO, by the scripts in
``eco/gain_freeze/``. Its design, flow and ECO are those of ``e2d4e7e``,
which one ``make signoff`` built from a clean checkout into an empty build
folder at ``THREADS=6``: both release 1.0 levels and the patched top, each
signed off, with every own check on both tops (``runs/eco_gain_freeze.rst``).
The chain partitions are untouched.

Sign-off of 1.1
~~~~~~~~~~~~~~~

The patched top has a sign-off configuration of its own
(``eco/gain_freeze/afton_agc.toml``) that includes the same locked limits as
the released top, with no bar changed. It reads the patched RTL and bench,
proves the layout equivalent to the patched synthesis netlist, holds the
layout to the released one by a ``[frozen]`` table (ports, pins, pin order,
outline, placement and clock tree, with the new flop and the swept cells
excepted) and bounds the ECO by goals of its own.

==========================  ======================  ======================  ==============
Level                       ``make signoff``        ``signoff --release``   Checks passed
==========================  ======================  ======================  ==============
afton_chain (1.0)           SIGNOFF PASS               --                      30
afton_agc (1.0)             SIGNOFF PASS               --                      31
afton_agc (1.1)             SIGNOFF PASS               SIGNOFF PASS           33 and 33
==========================  ======================  ======================  ==============

======================================  ======================  ======================
Figure of the top                       1.0                     1.1
======================================  ======================  ======================
setup slack, worst                      +0.300 ns (func slow)   +0.183 ns (func slow)
hold slack, worst                       +0.017 ns (shift fast)  +0.008 ns (shift fast)
static IR drop, VDD                     0.322%                  0.322%
power, typical                          284.2 mW                284.2 mW
placed cells                            21,794                  21,827
lines and branches covered              99.3% and 99.0%         99.3% and 99.0%
mutants, all and control                96.7% and 95.0%         96.7% and 95.0%
ECO cells added, swept, resized, moved  --                      176, 147, 0, 0
nets rerouted                           --                      646
======================================  ======================  ======================

The worst setup path of 1.1 is a released one, ``access_address[12]_reg`` to
``table_data_low[9]_reg`` (+0.306 ns in 1.0): the address registers feed the
new read-back and write decode of ``FREEZE``. Both figures lie within the
record's tolerance (2% of the period) of release 1.0's ``runs/signoff.csv``,
which is unchanged. ``runs/eco_gain_freeze.rst`` lists every figure before
and after, with the reason for each move over 10 ps.

Own checks of 1.1
~~~~~~~~~~~~~~~~~

``make signoff`` ran every own check on both tops of that build, and the
ECO's checks of its own. Each passed (28 steps, 0 failed).

=========================  ======  =================================================
Check on the 1.1 top       Result  Figures
=========================  ======  =================================================
``eco-flat-timing``        PASS    timed release 1.0's top (see below); run again
                                   on the patched top: setup +0.183 ns, hold
                                   +0.057 ns (func fast) and +0.038 ns (shift fast)
``eco-trunk-report``       PASS    timed release 1.0's top; run again: ``clk_smp``
                                   insertion 3.488 to 3.963 ns at slow, skew 0.475
                                   and 0.301 ns, 90.0% gated
``eco-clock-slew``         PASS    timed release 1.0's top; run again: every clock
                                   pin within 0.5 ns (worst 0.419 ns)
``eco-scan-shift``         PASS    all ten chains shift end to end; chain 8 holds
                                   1,441 flops (1,440 in 1.0)
``eco-four-state``         PASS    no control output unknown after reset, on the
                                   patched RTL
``eco-topmetal2``          PASS    no TopMetal2 shape
``eco-utilization``        PASS    busiest band cut 412 nets (59.5%)
``eco-extra-drc``          PASS    6 windows, 272 rules, no marker, 44 to 53
                                   minutes a window
``eco-freeze-off``         PASS    with ``FREEZE`` held at 0 the layout equals
                                   1.0's at 9,156 inputs except the scan input
                                   behind ``freeze_reg``; its self-test (held at 1)
                                   fails as it must
=========================  ======  =================================================

The three timing checks of the patched top read release 1.0's netlist,
parasitics and database in that run, because the parent make exported the
default paths, which override the ones that ``eco.mk`` derived. They were
run again on the same build with the patched top's files named in full, and
passed with the figures above (``runs/eco_gain_freeze.rst``). The trunk
report that ``make handoff-eco`` handed off with 1.1 is release 1.0's.

Open items of 1.1
~~~~~~~~~~~~~~~~~

- ``top_extra_rules`` stays open for the patched top as for 1.0: its
  ``make signoff`` run reads the main DRC rules, and ``make eco-extra-drc``
  runs the extra rules in windows.
- The worst hold of the patched top is +0.008 ns (shift, fast, ``scan_en`` to
  ``request_reg/SCE``), 9 ps less than 1.0's. The path is unchanged, but the
  port budgets count from the register nearest the mean ``clk_smp``
  arrival, and in the patched top that is another register, 9 ps earlier. It
  passes, with little margin.
- The 1.0 bench weaknesses stand, and the review of the gain freeze left
  G15 untested (a digital gain or window change while frozen,
  ``doc/design_review.rst``).

Hand-off views of 1.1
~~~~~~~~~~~~~~~~~~~~~

``make handoff-eco`` wrote the 1.1 views from the patched top and the
released chain, and all 19 hand-off checks passed. The block LEF is equal to
release 1.0's. The standalone constraints differ only in the clock arrivals
that they hold (by 11 ps at most), because the register nearest the mean
``clk_smp`` arrival is another one in the patched top. ``doc/integration.rst``
lists which views changed.

Release 1.0
-----------

Release 1.0 of ``afton_agc`` is the commit tagged ``v1.0``. Its design and
flow are those of ``98f2615``, which was built from a clean checkout into an
empty build folder by ``make signoff`` at ``THREADS=6`` (``runs/closing.rst``).
The commits after it change only the records, the documents and
``runs/signoff.csv``, which that run wrote.

Sign-off
~~~~~~~~

Both levels were signed off twice on that build: by the whole runs of
``make signoff``, and by ``signoff run --release``, which applies the
release bars (every check runs, nothing may stand open, the figures must lie
within 2% of ``runs/signoff.csv``, and only the design's own bench counts for
mutants). At a release of over 10,000 cells sign-off leaves the kit's extra
DRC rules out by its own rule, at both levels. The chain's ``make signoff``
run read every rule, and the top's reads the main rules only (the pending row
below).

==============  ====================  ======================  ==============
Level           ``make signoff``      ``signoff --release``   Checks passed
==============  ====================  ======================  ==============
afton_chain     SIGNOFF PASS          SIGNOFF PASS            29 and 30
afton_agc       SIGNOFF PASS          SIGNOFF PASS            30 and 31
==============  ====================  ======================  ==============

The release run adds ``record`` to each level's count, which compares the
main figures with ``runs/signoff.csv``. The checks left over had nothing to
judge in both runs (``frozen``, ``rebuilt``, ``faults``, and ``levels`` at the
chain).

==================================  ======================  ======================
Figure                              afton_chain             afton_agc
==================================  ======================  ======================
setup slack, worst                  +0.259 ns (func slow)   +0.300 ns (func slow)
hold slack, worst                   +0.057 ns (fast)        +0.017 ns (shift fast)
static IR drop, VDD and VSS         0.068% and 0.078%       0.322% and 0.304%
power, typical                      61.0 mW                 284.2 mW (whole block)
die                                 1,093.60 x 842.94 um    5,135.52 x 1,031.94 um
die area                            921,839 um2             5,299,549 um2 (4.977:1)
cells after synthesis               23,445                  13,950
lines and branches covered          100% and 98.3%          99.3% and 99.0%
mutants, all and control            93.3% and 95.0%         96.7% and 95.0%
==================================  ======================  ======================

The mutant figures are the release's, by the top-level testbench alone. The
whole runs of ``make signoff`` also count the chain's own bench and give
100% at the chain. Every target of the specification, with its figure and
run, is in the README's targets table.

Own checks
~~~~~~~~~~

``make signoff`` ran every own check on the closing build after the two
sign-off runs, and every one passed, with the self-tests of the four that
read the layout (14 steps, 0 failed).

=====================  ======  ======================================================
Check                  Result  Figures
=====================  ======  ======================================================
``flat-timing``        PASS    setup +0.259 ns, hold +0.045 ns (func fast) and
                               +0.039 ns (shift fast)
``trunk-report``       PASS    ``clk_smp`` insertion 3.494 to 3.963 ns at slow and
                               1.436 to 1.736 ns at fast, skew 0.469 and 0.300 ns,
                               ``pclk`` skew 0.159 and 0.064 ns, 90.0% gated, gate
                               enables at least +4.250 ns setup and +0.817 ns hold
``clock-slew``         PASS    every clock pin within 0.5 ns at both corners and modes
``scan-shift``         PASS    all ten chains shift end to end
``four-state``         PASS    no control output unknown after reset
``topmetal2``          PASS    no TopMetal2 shape in either GDS
``utilization``        PASS    chain 63.21% after routing, busiest band cut 411 nets
                               (59.3%)
``extra-drc``          PASS    6 windows of the whole top GDS, 272 rules, no marker,
                               48 to 56 minutes a window
=====================  ======  ======================================================

Open items
~~~~~~~~~~

``signoff/pending`` holds one row, ``top_extra_rules``. The top's
``make signoff`` run reads the kit's main DRC rules only
(``decks.extra_rules = false``), because the latch-up step of the extra rules
would take three to five hours on the top's 5.1 mm rows; each chain runs
every rule in its own sign-off, and ``make extra-drc`` runs the extra rules on
the whole top GDS in six windows (no marker on the closing build). The release run leaves the extra
rules out at the top by sign-off's own rule for dies of over 10,000 cells.

Known weaknesses, none of which fails a check:

- Five mutants survive the top-level testbench: a histogram SRAM's write clock
  inverted, and four changes to the readout pipeline of ``afton_histogram``
  that alter ``hist_count`` only between readouts, where the register block
  never samples it. The chain's own bench catches the four at the chain's
  pins. At the release the figures are 96.7% and 95.0% at the top and 93.3%
  and 95.0% at the chain, against bars of 85% and 70%.
- The top's worst hold is +0.017 ns (shift, fast, ``scan_en`` to
  ``request_reg/SCE``), and +0.039 ns in the flat view. Both pass, with
  little margin.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` on the closing build wrote every view that chip integration
reads into ``build/handoff``, and all 19 of its checks passed. The views, their
checks and the figures are listed in ``doc/integration.rst``. No view is
committed, and each is rebuilt from this commit.

Rebuilding
~~~~~~~~~~

The release was made with these commands, from the repository's root:

::

    ln -s /var/cache/<empty folder> build
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/afton_chain.toml --release -j 4 --out build/release/afton_chain
    signoff run signoff/afton_agc.toml --release -j 4 --out build/release/afton_agc
    make handoff

The build and both sign-off runs took 73 minutes on 6 threads, the own checks
69 minutes more, and the two release runs 12 minutes side by side.
