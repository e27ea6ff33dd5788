Clock-path slew of the chain's ``clk_histogram`` tree
=====================================================

On release 1.4 (``45c4d39``), ``make clock-slew`` failed: in the chain,
``clkbuf_leaf_49_clk_histogram_regs/A`` and
``clkbuf_leaf_48_clk_histogram_regs/A`` reached 0.5037 and 0.5029 ns of slew
at slow, in func and in shift, against the SDC's clock-path limit of 0.5 ns
(``set_max_transition 0.5 -clock_path``), 3 pins in the chain and 12 at the
top. The limit is the kit's and the constraints' and was not changed.

The cause's figures come from a rebuild of release 1.4's design and flow on
this machine at ``THREADS=6``, read by scratch OpenROAD sessions on its
databases (sign-off's figure is release 1.4's, ``runs/base_1_4.rst``); the
result's come from the run named in Results.

Cause
-----

The chain's four histogram SRAMs stand in one column on its west edge (x 4.8
to 424.75 um), with a channel of cells below bank 0, one between banks 1 and
2, and one above bank 3. The SRAMs obstruct Metal1 to Metal4. The tree
builder placed the level-3 buffer ``clkbuf_3_0_0_clk_histogram_regs``
(``sg13g2_buf_8``) in the middle channel at (169.9, 359.1) um and gave it seven
leaf buffers in the bottom channel, below banks 0 and 1. It sizes by a straight
line from driver to loads, through the SRAMs. The net's slew at the far load
read:

==========================================  ===========
Where                                       Slew (ns)
==========================================  ===========
placement estimate                          0.213
global route estimate                       0.25
flow extraction of the routed net           0.461
sign-off extraction (release 1.4)           0.504
==========================================  ===========

The routed net runs 1,333 um round the column (Metal5 783, Metal4 370,
Metal3 158 um). The same wires driven by a ``sg13g2_buf_16`` read 0.390 ns
in the flow's extraction (replaced in a scratch session on the routed
database, not routed again).

Attempts
--------

=====  =============================================  ==============================================
Try    Change                                         Outcome
=====  =============================================  ==============================================
S1     ``flow/eco.tcl`` resizes every clock driver    dropped: the resized cell was moved by
       with a pin over 0.43 ns to ``sg13g2_buf_16``   legalization, its net rerouted 816 um along
       on the routed database                         the die's west edge on Metal2, and the bottom
                                                      channel's latency fell; hold after the ECO
                                                      read -0.107 ns at slow and -0.070 ns at fast
                                                      (bank 0's older-count registers to the SRAM's
                                                      ``B_DIN``, 0.8 ns write hold)
S2     ``flow/cts_chain.tcl`` resizes, right after    kept: see Results
       the tree is built and before the levelling
       and every repair, the driver of each tree net
       whose pins span an SRAM by more than a
       cluster diameter (60 um) in both directions
=====  =============================================  ==============================================

S1 was a scratch edit of the ECO stage and was not committed. In S2 the clock
tree stage resizes nine drivers, all on ``clk_histogram``
(``clkbuf_1_0_0``, ``clkbuf_1_1_0``, ``delaybuf_3`` and the level-3 buffers
``3_0_0``, ``3_1_0``, ``3_2_0``, ``3_3_0``, ``3_5_0`` and ``3_7_0``, each
listed in ``cts.log`` with the SRAM it spans). The leaf groups then level at
1.260 to 1.301 ns at slow, the chain's ECO ends at setup +0.379 ns and hold
+0.144 ns at slow and hold +0.055 ns at fast in the flow's extraction, with
no routing violation and no electrical violation.

Results
-------

One ``make signoff SIGNOFF_ARGS=--record`` of ``34cfb8e`` ran in the build
folder in which the stages had been rebuilt with S2, each stage up to date by
its stamp, at ``THREADS=6``. The last line read ``21 passed, 1 failed`` after
68 minutes, with ``utilization`` failed. ``make handoff`` passed (0 failed),
and the views in ``views/`` are the ones it wrote.

==========================  ========  ==============================================
Step                        Result    Figures
==========================  ========  ==============================================
``signoff-chain``           PASS      SIGNOFF PASS, 29 checks
``signoff-agc``             PASS      SIGNOFF PASS, 31 checks, ``rebuilt`` on the
                                      committed views
``clock-slew``              PASS      worst 0.381 ns at slow (bank 0's ``A_CLK``
                                      and ``B_CLK``), no pin over 0.5 ns in either
                                      mode at either level
``flat-timing``             PASS      setup +0.085 ns, hold +0.043 ns (fast)
``trunk-report``            PASS      ``clk_smp`` 3.397 to 3.822 ns at slow, skew
                                      0.425 ns (0.265 at fast), 89.9% gated
``scan-shift``              PASS      all ten chains shift end to end
``macro-drc``               PASS      both decks, both levels, no marker
``extra-drc``               PASS      6 windows of the whole top, 272 rules, no
                                      marker
``antenna``                 PASS      no gate over a limit in either layout
``utilization``             FAIL      busiest band cut 427 nets, 61.6% of the
                                      tracks, against 60%
``spare-check``             PASS      no spare used; chain 2.24%, top 3.65% with
                                      ties
==========================  ========  ==============================================

The handoff, four-state and TopMetal2 steps and every self-test passed
too. The worst clock pins at slow in sign-off's extraction::

    0.381    0.500  clk_histogram u_histogram.gen_bank[0].u_bank.u_sram.u_sram/B_CLK
    0.381    0.500  clk_histogram u_histogram.gen_bank[0].u_bank.u_sram.u_sram/A_CLK
    0.362    0.500  clk_histogram clkbuf_leaf_49_clk_histogram_regs/A
    0.361    0.500  clk_histogram clkbuf_leaf_48_clk_histogram_regs/A

=====================================  ======================  ======================
Figure                                 1.4                     S2
=====================================  ======================  ======================
clock-path slew, worst, slow           0.504 ns                0.381 ns
clock pins over 0.5 ns, chain and top  3 and 12                0 and 0
chain setup / hold, worst              +0.283 / +0.058 ns      +0.164 / +0.054 ns
top setup / hold, worst                +0.081 / +0.040 ns      +0.085 / +0.032 ns
``clk_smp`` skew, slow / fast          0.506 / 0.307 ns        0.425 / 0.265 ns
static IR drop, top VDD                0.310%                  0.308%
power, typical                         285.2 mW                285.3 mW
band nets at the busiest cut           421 (60.8%)             427 (61.6%)
=====================================  ======================  ======================

The chain's worst setup path is now bank 0's ``write_far_reg`` to
``recent_count[0]_reg`` (func, slow), launched from a leaf of the middle
channel and captured under ``clkbuf_leaf_49``, with a data path of 6.6 ns.
The top's worst setup is still the register block's table path
(``access_address[10]_reg`` to ``table_data_high[3]_reg``), and its worst
hold is ``scan_in[8]`` to ``agc0_gain[5]_reg/SCD`` in shift at fast.

Still open
----------

- ``make utilization`` fails. The rebuilt top places and repairs against the
  chain's new timing views, and its busiest band cut holds 6 nets more than
  release 1.4's. The cause was not analysed.
- No clean-checkout ``make signoff`` of this change was run. The run above
  used the build folder in which the stages had been rebuilt.
- The chain's setup margin at slow fell from +0.283 to +0.164 ns. The path
  was read but the change was not traced to a cause.
