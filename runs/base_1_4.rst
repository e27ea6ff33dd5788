Release 1.4: new base with spaced histogram banks
=================================================

The GDS of release 1.3 (``d48d469``, built from a clean checkout) break the
kit's NW.b and M2.b, although both sign-off runs passed: in the chain at
(5.190, 212.570), (149.300, 212.570) and (280.250, 632.150) um among other
places, and at the top at the same places in each chain. Both rows of places are the two
seams of the histogram column, where bank 1 stands on bank 0 and bank 3 on
bank 2, back to back and abutted.

Cause
-----

The kit's 256x16 SRAM has its NWell and Metal4 up to the edge opposite its
pins, and its Metal2 up to 0.03 um from it (measured on the kit's GDS). Two
banks abutted on that edge put the NWells of both into one notched region
and their Metal2 0.06 um apart, which NW.b (0.62 um, same net) and M2.b
(0.21 um) refuse. Sign-off's DRC reads the kit's SRAMs as black boxes, so
none of its rules sees the shapes inside two neighbouring SRAMs, and its
``drc`` passed on every release from 1.0 on. ``make extra-drc`` runs the
extra deck on the whole top, and that deck has neither rule.

``make macro-drc`` (new) runs the kit's main and extra decks flat on windows
of 10 um around every SRAM of both levels. On the release 1.3 layouts, rebuilt
here from ``d48d469`` with the same SHA-256 as its release build (chain
``4fbc3be6...``, top ``d5a80bdf...``):

======================  ==========================  ==========================
Run on release 1.3      Chain                       Top (four chains, tables)
======================  ==========================  ==========================
main deck               FAIL: NW.b 8, M2.b 1,044    FAIL: NW.b 32, M2.b 4,176
                        (2 windows)                 (10 windows)
extra deck              PASS, no marker             PASS, no marker
======================  ==========================  ==========================

The NW.b markers lie at 4.800 to 5.580, 148.910 to 149.690, 279.860 to
280.640 and 423.970 to 424.750 um on y = 212.570 and 632.150 um, the places
given above. The kit's 256x48 table SRAM gives 768 ``metal1_pin_Offgrid``
markers by itself (192 Metal1 pin shapes off the 5 nm grid), in any layout.
The check lists a macro's own markers apart and does not count them, as
sign-off takes the kit's cells as right.

Fix
---

NWell and Metal2 inside two kit SRAMs can only be mended by moving one, so
release 1.4 is a new full-mask base (base layout 2), built from scratch from
release 1.3's RTL:

- Back-to-back banks stand 2.10 um apart (``flow/floorplan_chain.tcl``,
  ``sram_pair_gap``), the smallest number of 0.42 um tracks over NW.b1's
  1.8 um (trial L2 below). The channels are 71.82, 139.76 and 71.72 um
  (71.82, 145.64 and 70.04 um before). ``flow/check_floorplan.tcl`` now
  holds each MX bank to the gap, and fails release 1.3's floorplan (0.000 um
  at banks 1 and 3).
- ``ID`` reads base layout 2 and ``REVISION`` 0, 0x41470202 with two
  harmonics (``doc/interface.rst``).
- The metal revision stages of release 1.3 build only at its commit.

Trials
------

=====  ==========================================  ==============================================
Trial  Change                                      Outcome
=====  ==========================================  ==============================================
L1     gap 0.84 um (two tracks, over NW.b)         chain ``clocks`` failed: 206.04 ps of slew at
                                                   typical against 150 ps at
                                                   ``u_histogram.gen_bank[1].u_bank.address_bin[6]_reg/CLK``
                                                   (2 of 1,835 pins)
L2     leaf balance split by distance              chain ``clocks`` passed; chain ``drc`` failed on
                                                   NW.b1, 136 markers in the two gaps; top
                                                   ``electrical`` failed on both tables' ``A_WEN``
                                                   (0.813 ns against 0.595 ns at slow)
L3     gap 2.10 um, and a buffer ahead of an SRAM  chain: every check passed but ``record``; top
       input over its slew limit in the top's ECO  ``slack`` failed: setup -0.047 ns (func slow,
                                                   ``access_address[11]_reg`` to
                                                   ``table_data_high[0]_reg``) and hold -0.016 ns
                                                   (shift fast, ``scan_en`` to
                                                   ``u_acknowledge_sync.stage1_reg/SCE``)
L4     the top's ECO keeps 0.40 ns of setup and    see Results
       times ``scan_en`` in its shift view
=====  ==========================================  ==============================================

L1. One inner net of ``clk_histogram`` held a register under bank 0 and one
over bank 1, 300 um apart, and the leaf balance of ``flow/cts_chain.tcl`` set
one buffer for both in their middle, over the SRAMs, where legalization moved
it beside the lower register. The balance now splits such registers into sets
within one cluster diameter (60 um) of each set's first register, with a
buffer each. The farthest load of a balance buffer went from 41.6 um (release
1.3) to 33.9 um, and ``clocks`` passed (27.7 um in the release build).

L2. Sign-off's front-end run gave::

    fail rule/NW.b1: 136 of '5.1.NW.b1 : Min. PWell width between NWell regions
    (different net) is 1.8 um' at (424.36, 628.79) in afton_chain, (280.25,
    628.79) in afton_chain, ...
    note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)

The kit's main deck on our GDS cut around the bank 2 to 3 gap gives no NW.b1
in flat or deep mode, and on sign-off's own ``checked.gds`` cut the same way
it gives 68 in both: in the layout that sign-off checks, the two wells are
not joined through the SRAMs' supply wiring, so they count as two nets, and
NW.b1 asks 1.8 um of PWell between them. The gap is now 2.10 um, which meets
NW.b1 as well as NW.b. At the top, the two tables' ``A_WEN`` were each driven
by a hold delay cell (``sg13g2_dlygate4sd3_1``) about 200 um away, which the
ECO's footprint-matched resizing could not mend (0.73 and 0.69 ns against
0.60 ns in the flow's extraction). ``flow/eco.tcl`` now gives every SRAM
input that is still over its slew limit a ``sg13g2_buf_4`` beside its driver;
the flow's extraction then read no electrical violation, and sign-off's
``electrical`` passed on that top (19 of 19).

L3. The flow's extraction read the failing setup path at +0.318 ns, 0.365 ns
better than sign-off, where the chain's figures had set the ECO's margin at
0.25 ns; the top's ECO now keeps 0.40 ns. The hold miss is a port path in
shift: ``scan_en`` reaches the ``pclk`` registers' scan enables under
``scan_clk``, and the ECO's shift view had no port delays. At the top the
ECO now holds ``scan_en`` at 0 in its functional view, as sign-off does, and
gives it the shift constraints' input delay at ``scan_clk``'s mean arrival
in the shift view, which read -0.008 ns before repair and +0.056 ns after.
OpenSTA cannot remove an input delay with a reference pin, and crashed
(signal 11) when the shift view's clock was deleted under one, so
``scan_clk`` stays defined and reaches no register with ``scan_mode`` at 0.
Sign-off's ``slack`` then passed on the top, 30 of 30, at +0.081 ns of setup
and +0.040 ns of hold.

Results
-------

One ``make signoff SIGNOFF_ARGS=--record`` of ``aef02d0`` (design and flow
of ``797fcf0``) ran in the build folder in which the trials had built the
stages, each stage up to date by its stamp, at ``THREADS=6``. No
clean-checkout run of release 1.4 was made. The last line read
``20 passed, 2 failed`` after 56 minutes, with ``clock-slew`` and
``utilization`` failed.

==========================  ========  ==============================================
Step                        Result    Figures
==========================  ========  ==============================================
``signoff-chain``           PASS      SIGNOFF PASS, 28 checks
``signoff-agc``             PASS      SIGNOFF PASS, 30 checks, ``rebuilt`` on the
                                      committed views
``handoff``                 PASS      23 of 23 checks
``macro-drc``               PASS      both decks, both levels, no marker; the two
                                      tables' 1,536 ``metal1_pin_Offgrid`` markers
                                      are the kit SRAM's own
``extra-drc``               PASS      6 windows of the whole top, 272 rules, no
                                      marker
``antenna``                 PASS      no gate over a limit in either layout
``flat-timing``             PASS      setup +0.081 ns, hold +0.052 ns (fast)
``trunk-report``            PASS      ``clk_smp`` 3.328 to 3.834 ns at slow, skew
                                      0.506 ns (0.307 at fast), 89.9% gated
``clock-slew``              FAIL      0.504 ns at slow on
                                      ``clkbuf_leaf_49_clk_histogram_regs/A``
                                      against 0.500 ns, 3 pins in the chain and 12
                                      at the top
``scan-shift``              PASS      all ten chains shift end to end, 8,726 flops
``four-state``              PASS      ``ID`` reads 0x41470202
``topmetal2``               PASS      no TopMetal2 shape
``utilization``             FAIL      busiest band cut 421 nets, 60.8% of the
                                      tracks, against 60%
``spare-check``             PASS      no spare used; chain 2.24%, top 3.68% with
                                      ties
==========================  ========  ==============================================

Every self-test in the run passed.

=====================================  ======================  ======================
Figure                                 1.3                     1.4
=====================================  ======================  ======================
chain setup / hold, worst              +0.100 / +0.060 ns      +0.283 / +0.058 ns
top setup / hold, worst                +0.235 / +0.031 ns      +0.081 / +0.040 ns
static IR drop, top VDD                0.320%                  0.310%
power, typical                         287.7 mW                285.2 mW
synthesised cells, top and chain       14,051 and 23,404       13,971 and 23,404
``clk_smp`` skew, slow                 0.480 ns                0.506 ns
clock-path slew, worst                 0.458 ns                0.504 ns
band nets at the busiest cut           411 (59.3%)             421 (60.8%)
``make macro-drc`` markers, main deck  NW.b 40, M2.b 5,220     none
=====================================  ======================  ======================

The chain's setup improved because its worst path, the readout's bank sum,
is now placed anew. The top's worst setup is the register block's table
path, which the top's ECO repairs to 0.40 ns in its own extraction.

Still open
----------

- ``make clock-slew``: the chain's tree builder drives seven leaf buffers of
  the bottom channel from ``clkbuf_3_0_0_clk_histogram_regs`` in the middle
  channel, across banks 0 and 1, and the farthest input reaches 0.504 ns.
  No fix was tried.
- ``make utilization``: the top's band holds 421 nets at its busiest cut,
  against 411 on base layout 1. The cause was not analysed and no placement
  change was tried.
- A clean-checkout ``make signoff`` of release 1.4 was not run, and the
  change from 0.84 to 2.10 um was not reviewed again
  (``doc/design_review.rst``).
