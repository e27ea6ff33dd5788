Release 1.2: new base with the gain freeze and spare cells
==========================================================

Release 1.2 is a full rebuild of both levels from the committed files. The
gain freeze of release 1.1 is now in the RTL (``rtl/`` equals the RTL that
release 1.1 signed off), and both levels carry spare clusters for later
metal-only changes (``doc/plan.rst``, Spare cells). The outline is release
1.0's: 5,135.52 x 1,031.94 um at the top and 921,839 um2 for the chain. The
release build is the clean-checkout run of ``8fef96d`` at the end of this
record; the first candidate, ``4c1a88f``, was followed by the antenna work of
``runs/antenna.rst`` (T10 below), which changed the top only.

Bench
-----

The gain freeze patch of release 1.1 was applied to ``rtl/``, ``model/``,
``tb/`` and ``design.json`` unchanged, and ``rtl/`` was compared line by line
with 52a91ca's RTL under that patch (no difference). The freeze run gained
the G15 case (``freeze_config``): a digital gain change and a window
exponent change while frozen, once running and once idle, with the first
result after the release, its edge and its code checked against the model's
cases (``tests/cases/gain_freeze_config_cases.hex``). It showed that the
bench's decision checker clamped the code at every result, not only at a
step as the interface says; the checker was corrected. Hand-made RTL faults
in scratch copies (either clamp branch removed, the window exponent latched at
window open, windows spoiled while frozen) were each caught by ``freeze``.

The freeze run passed only at the default phase between ``pclk`` and
``clk_smp``: at 49 of 80 phases from 0 to 19.75 ns it failed its own
coverage checks or looked for the first result after the release too late,
as release 1.1's bench did. The RTL gave the specified edges at every phase
tried. The bench now places its clips from the ``pclk`` edge of the write and
watches for the result from the release edge, and passes at all 80 phases
and at seeds 2 to 6 on 8 phases each.

==========================  ============  ============  ===============  ===============
Run                         Lines         Branches      Mutants, all     Mutants, control
==========================  ============  ============  ===============  ===============
top, default draw           99.7%         99.4%         29 of 30         19 of 20
chain, default draw         100%          98.3%         30 of 30         20 of 20
top, seed 2                 --            --            27 of 30         18 of 20
==========================  ============  ============  ===============  ===============

The changed modules (``afton_gain_decision``, ``afton_register_block``,
``afton_agc``) held 10 mutants of the default draw, 10 of seed 2 and 16 of
seed 3. All were caught except one of seed 2 (chain 3's request dropped from
the reference gate enable, ``afton_agc.sv`` line 309), which now fails
``gating``, where each chain also runs alone. Seed 3's mutant 100 was proved
to change no output. Survivors outside the changed modules were not answered
in this release: seed 2's 11 (rotator), 16 (access port ``withdrawn``), 24
(``pclk`` mux scan input), 91 (chain power ``window_sum``) and 105
(histogram ``read & ~clear``), and seed 3's 15 (a chain 2 gain bit), 26
(``pclk`` mux scan input) and 112 (band ``reset_n``). The five bench
weaknesses of release 1.0 are not caught by any new test and stay listed in
the README.

Trials
------

Each trial was a build in the same build folder, restarted from the stage
that changed.

T1, tied spare clocks (early run). The first spare flops had their clock tied
low. The flow's gate stopped on 40 unclocked register pins, and
``signoff run signoff/afton_chain.toml --early`` on that chain placement
failed ``constrained`` with "40 registers are clocked in no mode". Neither
``set_case_analysis`` nor a false path on the clock pins changed the count.
Spare flops now hang on their region's root clock.

T2, one row a cluster. A cluster laid out as one row of 14 to 16 cells put
its NAND2 up to 31 um from its site after legalization. Clusters are now
three rows, the flop and first NAND2 in the middle.

T3, clusters in the west region. The two west-end clusters of the top were
pushed 95 and 172 um out of the ``pclk`` region (``apb_west``), which keeps
other cells out. A cluster inside a region now joins its group.

T4, trunk over a spare. The top's clock tree stage places its trunk buffers at
fixed points, and one overlapped two locked band spares (DPL-0033). Spares
now give way at that stage and are locked again at its end, where their
record is written anew.

T5, review. The review of the plan (``doc/design_review.rst``, B1 to B20)
added an AND2 and an OR2 to the band mix, a second flop at the west end, a
tie-high in every mix with a flop, a read-back cluster of eight MUX2 beside
the register block, and the region's own clock for chain spare flops.

T6, first full build (spares after global placement). Both levels routed
clean. The chain signed off except ``record`` (cell area +2.0% with the
spares). The top failed ``electrical`` on two SRAM output pins of table 0
(``A_DOUT[5]`` at 71.49 fF and ``A_DOUT[3]`` at 67.75 fF against 64 fF at
slow): the ECO stage found nothing else to repair, copied the routed
database and never reached its SRAM output check. The check now runs first,
and such a pin alone makes a repair needed. ``make spare-check`` then failed
the top: 124 cells, 106 of them long-wire repeaters in the band under
``u_chain3``, stood up to 355.7 um from a spare NAND2, because repair added
them after the clusters were placed. The chain passed (146.5 um).

T7, spares after placement repair. The clusters are now placed at the end of
the placement stage, and at the top the row under the chains, where the trunk
and the chain gates come later, is covered too.
With the band and center rows covered as well, the top's reach on the final
database was 175.7 um to a spare NAND2 and 165.3 um to a spare flop, and the
chain's 148.3 and 146.0 um. The chain then signed off except ``record``, with
setup +0.100 ns at slow (see the table below).

T8, spare flops in the top's tree. The top's sign-off failed ``clocks``: the
clock pin slew at typical was 164.4 ps at ``spare_center_03_sdfrbpq_1_0/CLK``
against 150 ps, 3 pins over. The tree builder had hung lone spare flops on
upper tree nets and leaf delays 90 to 690 um away. Joining each spare flop to
the leaf net of the nearest register with room under the fanout limit left
them 180 to 300 um from the nearest other sink, because the nearby leaves are
full. The top's tree stage now takes the spare flops out of the tree, and
once the tree is built and balanced gives each one a ``sg13g2_buf_4`` beside
it, driven from the input net of the nearest leaf buffer of its clock, with
the trunk's fixed buffers left out. The nearest other sink of every spare
flop is then its own buffer, at most 40 um away. A first version also took
trunk buffers as parents and moved the tap skew at the gates from 0.012 to
0.054 ns at slow.

T9, early spare flops. The hand-off's trunk report then failed: ``clk_smp``
skew 1.969 ns at slow, set by ``spare_band_18_sdfrbpq_1_0`` at 2.026 ns,
whose leaf buffer was a sibling of ``reference_delay_11``, a buffer inside the
reference group's delay chain; ``pclk`` skew was 0.541 ns for the same reason.
Delay-chain buffers are now left out, and a leaf buffer can be a sibling only
where its registers lie within 0.1 ns of their clock's median arrival.

T10, antennas. The clean-checkout build of ``4c1a88f`` signed off, but the
kit's antenna rules read layer by layer found 58 gate shapes over the ratio of
200 at its top, behind chain inputs and the tables' ``A_DIN[16]``, which
neither sign-off's deck nor the flow's check sees. The chain abstract now
carries antenna figures, the top repairs with margins, and ``make antenna``
is an own check; four trials (A1 to A4) are in ``runs/antenna.rst``. The
chain is unchanged by this, byte for byte. At the top the global-route
stage read the same setup and hold as before, and the layout changes from
its antenna repair on.

Spares
------

``make spare-check`` on the final databases of the release build below. "Own cells"
are each level's standard cells less fillers, blocks and spares (functional
ties, repair and clock buffers and antenna diodes included). The tie-high of
each mix counts as a spare, the tie-lows that hold the inputs as ties.
Leakage is the timer's per-instance power at typical with the tied inputs'
states.

=============================  ==========================  =================================
Figure                         ``afton_chain``             ``afton_agc``
=============================  ==========================  =================================
clusters                       37 (canceller 27, gain 1,   59 (band 34, center 15,
                               histogram 2, readout 7)     strip 8, west 1, read-back 1)
spares                         562                         633
ties                           155                         180
spare flops                    37                          53
own cells                      30,392                      22,047
share, spares alone            1.85%                       2.87%
share, spares and ties         2.36%                       3.69%
reach to a spare NAND2         148.3 um                    169.1 um
reach to a spare flop          146.0 um                    165.3 um
area, spares and ties          8,502.3 um2                 9,879.4 um2
leakage at typical             93.07 nW                    111.13 nW
result                         PASS                        PASS
=============================  ==========================  =================================

Beside release 1.1's figures (sign-off's ``cell_area_um2`` and
``leakage_power_mw`` at typical):

=========================  ============  ============  ====================
Figure                     1.1           1.2           spares and ties, 1.2
=========================  ============  ============  ====================
chain cell area            426,847 um2   436,302 um2   8,502 um2
chain leakage              6.19 uW       6.31 uW       0.093 uW
top cell area              344,580 um2   356,417 um2   9,879 um2
top leakage                6.09 uW       6.23 uW       0.111 uW
=========================  ============  ============  ====================

The spares add 3,681 cells to the block (717 in each chain and 813 at the
top), 43,889 um2 of cell area and 0.48 uW of leakage at typical, against
287.7 mW of total power. The mission's cell figure is a synthesis count, in
which spares have no part: 107,729 (four chains of 23,445 and a top of
13,949), and 111,410 with the spares. The placed count, with every buffer,
tie and spare, is 147,296 (31,109 in each chain and 22,860 at the top), and
143,615 without the spares. ``make spare-check-selftest`` floated
``spare_canceller_00_nand2_1_0/B`` and removed cluster ``readout_01`` (21
cells) from the chain's database, and the check failed, naming both.

Before and after
----------------

Release 1.1's figures are those of its clean-checkout build (``e2d4e7e``),
whose chain is release 1.0's; 1.2's are the sign-off runs of the release
build (the clean-checkout run of ``8fef96d`` below).
``runs/compare_figures.py`` wrote both tables from the two runs'
``report.json`` (bench timing lines left out). "over 10 ps" marks a time that
moved by more.

Top
~~~

===============================================  =========  =========  ==========
Figure                                           1.1        1.2        over 10 ps
===============================================  =========  =========  ==========
bench_chain_msps                                 546        546
bench_lms_loop_cycles                            5          5
bench_agc_loop_cycles                            8          8
lines_percent                                    99.265     99.685
branches_percent                                 99.004     99.402
mutants_percent                                  96.667     96.667
control_mutants_percent                          95         95
synth_cells                                      13,949     13,949
logic_cells                                      13,947     13,947
registers                                        1,530      1,530
crossings                                        82         82
die_area_um2                                     5.3e+06    5.3e+06
die_width_um                                     5136       5136
die_height_um                                    1032       1032
core_area_um2                                    5.251e+06  5.251e+06
core_width_um                                    5126       5126
core_height_um                                   1024       1024
placed_cells                                     21,827     22,860
cell_area_um2                                    3.446e+05  3.564e+05
macro_area_um2                                   3.829e+06  3.829e+06
utilisation_pct                                  79.484     79.710
router_violations                                0          0
wire_length_um                                   2.112e+06  2.137e+06
vias                                             161,197    165,273
wire_length_Metal1_um                            0          0
wire_length_Metal2_um                            2.898e+05  3.027e+05
wire_length_Metal3_um                            7.813e+05  7.983e+05
wire_length_Metal4_um                            3.009e+05  2.972e+05
wire_length_Metal5_um                            7.26e+05   7.274e+05
wire_length_TopMetal1_um                         1.425e+04  1.199e+04
wire_length_TopMetal2_um                         0          0
power_mw                                         284.173    287.673
internal_power_mw                                28.836     29.283
switching_power_mw                               11.164     11.432
leakage_power_mw                                 0.006      0.006
clock_power_mw                                   9.120      9.251
sequential_power_mw                              9.475      9.800
combinational_power_mw                           10.997     11.250
macro_power_mw                                   254.581    257.372
pad_power_mw                                     0          0
workload_energy_nj                               1.255e+04  1.271e+04
ir_drop_pct                                      0.322      0.320
ir_drop_mv                                       3.867      3.835
drc_violations                                   0          0
wire_capacitance_slow_1p08V_125C_pf              415.811    416.637
wire_capacitance_typ_1p20V_25C_pf                371.259    371.997
wire_capacitance_fast_1p32V_m40C_pf              326.708    327.358
setup_slack_func_slow_1p08V_125C_ns              0.183      0.235      yes
hold_slack_func_slow_1p08V_125C_ns               0.195      0.208      yes
setup_slack_func_typ_1p20V_25C_ns                2.819      2.852      yes
hold_slack_func_typ_1p20V_25C_ns                 0.116      0.134      yes
setup_slack_func_fast_1p32V_m40C_ns              2.992      3.015      yes
hold_slack_func_fast_1p32V_m40C_ns               0.060      0.055
setup_slack_shift_slow_1p08V_125C_ns             6.673      6.661      yes
hold_slack_shift_slow_1p08V_125C_ns              0.078      0.176      yes
setup_slack_shift_typ_1p20V_25C_ns               6.926      6.921
hold_slack_shift_typ_1p20V_25C_ns                0.056      0.089      yes
setup_slack_shift_fast_1p32V_m40C_ns             7.063      7.060
hold_slack_shift_fast_1p32V_m40C_ns              0.008      0.031      yes
period_ns                                        7.326      7.326
period_clk_smp_ns                                7.326      7.326
period_pclk_ns                                   20         20
period_scan_clk_ns                               40         40
setup_slack_ns                                   0.183      0.235      yes
hold_slack_ns                                    0.008      0.031      yes
clock_arrival_clk_smp_func_slow_1p08V_125C_ns    3.464      3.505      yes
clock_arrival_pclk_func_slow_1p08V_125C_ns       5.069      5.076
clock_arrival_clk_smp_func_typ_1p20V_25C_ns      2.167      2.190      yes
clock_arrival_pclk_func_typ_1p20V_25C_ns         3.121      3.124
clock_arrival_clk_smp_func_fast_1p32V_m40C_ns    1.466      1.481      yes
clock_arrival_pclk_func_fast_1p32V_m40C_ns       2.082      2.083
clock_arrival_scan_clk_shift_slow_1p08V_125C_ns  5.089      5.182      yes
clock_arrival_scan_clk_shift_typ_1p20V_25C_ns    3.154      3.208      yes
clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns  2.106      2.139      yes
clock_latency_ns                                 5.089      5.182      yes
clock_skew_ns                                    0.548      0.467      yes
port_skew_ns                                     0.391      0.344      yes
clock_slew_ps                                    111.745    104.885
timed_endpoints                                  9,973      9,973
exceptions                                       17         17
excepted_endpoints                               174        174
max_delays_ns                                    7.300      7.300
all_levels_cells                                 107,651    107,651
die_aspect_ratio                                 4.977      4.977
cells_added                                      176        --
cells_removed                                    147        --
cells_resized                                    0          --
cells_moved                                      0          --
nets_rerouted                                    646        --
===============================================  =========  =========  ==========


Chain
~~~~~

====================================================  =========  =========  ==========
Figure                                                1.0/1.1    1.2        over 10 ps
====================================================  =========  =========  ==========
bench_chain_msps                                      546        546
bench_lms_loop_cycles                                 5          5
bench_agc_loop_cycles                                 8          8
lines_percent                                         100        100
branches_percent                                      98.276     98.276
mutants_percent                                       100        100
control_mutants_percent                               100        100
synth_cells                                           23,445     23,445
logic_cells                                           23,426     23,426
registers                                             1,799      1,799
crossings                                             0          0
die_area_um2                                          9.218e+05  9.218e+05
die_width_um                                          1094       1094
die_height_um                                         842.940    842.940
core_area_um2                                         9.054e+05  9.054e+05
core_width_um                                         1084       1084
core_height_um                                        835.380    835.380
placed_cells                                          30,344     31,109
cell_area_um2                                         4.268e+05  4.363e+05
macro_area_um2                                        2.301e+05  2.301e+05
utilisation_pct                                       72.555     73.600
wire_length_um                                        1.291e+06  1.315e+06
vias                                                  202,016    206,253
wire_length_Metal1_um                                 0          0
wire_length_Metal2_um                                 3.142e+05  3.184e+05
wire_length_Metal3_um                                 4.338e+05  4.415e+05
wire_length_Metal4_um                                 3.297e+05  3.345e+05
wire_length_Metal5_um                                 2.132e+05  2.203e+05
wire_length_TopMetal1_um                              0          0
wire_length_TopMetal2_um                              0          0
router_violations                                     0          0
power_mw                                              61.042     61.738
internal_power_mw                                     44.484     44.977
switching_power_mw                                    16.552     16.754
leakage_power_mw                                      0.006      0.006
clock_power_mw                                        8.973      9.401
sequential_power_mw                                   15.504     15.718
combinational_power_mw                                18.633     18.687
macro_power_mw                                        17.932     17.932
pad_power_mw                                          0          0
workload_energy_nj                                    2696       2727
ir_drop_pct                                           0.077      0.101
ir_drop_mv                                            0.930      1.207
drc_violations                                        0          0
wire_capacitance_slow_1p08V_125C_pf                   240.560    246.209
wire_capacitance_typ_1p20V_25C_pf                     214.786    219.830
wire_capacitance_fast_1p32V_m40C_pf                   189.011    193.450
setup_slack_func_slow_1p08V_125C_ns                   0.259      0.100      yes
hold_slack_func_slow_1p08V_125C_ns                    0.102      0.120      yes
setup_slack_func_typ_1p20V_25C_ns                     1.739      1.669      yes
hold_slack_func_typ_1p20V_25C_ns                      0.087      0.124      yes
setup_slack_func_fast_1p32V_m40C_ns                   2.037      1.999      yes
hold_slack_func_fast_1p32V_m40C_ns                    0.057      0.060
setup_slack_shift_slow_1p08V_125C_ns                  20.764     20.551     yes
hold_slack_shift_slow_1p08V_125C_ns                   0.102      0.120      yes
setup_slack_shift_typ_1p20V_25C_ns                    22.340     22.276     yes
hold_slack_shift_typ_1p20V_25C_ns                     0.087      0.124      yes
setup_slack_shift_fast_1p32V_m40C_ns                  23.258     23.245     yes
hold_slack_shift_fast_1p32V_m40C_ns                   0.057      0.060
period_ns                                             7.326      7.326
period_clk_canceller_ns                               7.326      7.326
period_clk_histogram_ns                               7.326      7.326
setup_slack_ns                                        0.259      0.100      yes
hold_slack_ns                                         0.057      0.060
clock_arrival_clk_canceller_func_slow_1p08V_125C_ns   1.559      1.528      yes
clock_arrival_clk_histogram_func_slow_1p08V_125C_ns   1.720      1.752      yes
clock_arrival_clk_canceller_func_typ_1p20V_25C_ns     0.968      0.951      yes
clock_arrival_clk_histogram_func_typ_1p20V_25C_ns     1.072      1.094      yes
clock_arrival_clk_canceller_func_fast_1p32V_m40C_ns   0.643      0.633      yes
clock_arrival_clk_histogram_func_fast_1p32V_m40C_ns   0.716      0.734      yes
clock_arrival_clk_canceller_shift_slow_1p08V_125C_ns  1.559      1.528      yes
clock_arrival_clk_histogram_shift_slow_1p08V_125C_ns  1.720      1.752      yes
clock_arrival_clk_canceller_shift_typ_1p20V_25C_ns    0.968      0.951      yes
clock_arrival_clk_histogram_shift_typ_1p20V_25C_ns    1.072      1.094      yes
clock_arrival_clk_canceller_shift_fast_1p32V_m40C_ns  0.643      0.633      yes
clock_arrival_clk_histogram_shift_fast_1p32V_m40C_ns  0.716      0.734      yes
clock_latency_ns                                      1.720      1.752      yes
clock_skew_ns                                         0.346      0.394      yes
port_skew_ns                                          0.198      0.199
clock_slew_ps                                         53.937     65.754
timed_endpoints                                       9,490      9,490
exceptions                                            1          1
excepted_endpoints                                    0          0
all_levels_cells                                      23,426     23,426
====================================================  =========  =========  ==========


Reasons for the moves over 10 ps:

- Top setup at slow, +0.183 to +0.235 ns. In 1.1 the worst path was the
  released ``access_address[12]`` decode, slowed by the freeze's new loads
  that the ECO hung on existing nets. Synthesized and placed with the
  freeze, that decode had +0.50 ns in the first 1.2 candidate
  (``access_address[11]`` to ``table_data_low[13]``, timed on the hand-off's
  slow SPEF of ``4c1a88f``). In the release the worst path is the register
  block's ``step[7]`` to ``table_data_low[29]``, through the step decode and
  three fanout trees of 134 to 168 fF, at +0.235 ns; in the candidate the
  same register pair's worst was ``step[5]`` to ``table_data_low[13]`` at
  +0.280 ns and the worst path a rotator sum (+0.265 ns, +0.272 ns in the
  release). The antenna repair moved it: one of its nets carries a margin
  diode, and the nets around the diodes were routed again
  (``runs/antenna.rst``). The typical and fast setup moved by 33 and 23 ps
  with it.
- Top hold. The worst is in shift at fast, +0.031 ns from ``scan_in[8]`` to
  ``agc0_gain[5]_reg``, the first flop of chain 8, against +0.008 ns (1.1)
  and +0.017 ns (1.0) on ``scan_en`` to ``request_reg/SCE``, and +0.015 ns in
  the candidate. The flow repairs hold to 0.05 ns at its own extraction
  (``hold_margin`` in ``flow/afton_agc.tcl``, at the clock tree and ECO
  stages, and 0.1 ns at global route, where the first full pass read hold
  0.07 ns worse than sign-off), with ``scan_en`` free so that shift paths
  are repaired. Sign-off reads input paths lower, because its input budget
  counts from the register nearest the mean ``scan_clk`` arrival on its own
  parasitics. The func hold at fast is +0.055 ns (+0.060 in 1.1), a rotator
  to the register block's table data capture; the other hold figures rose
  by 13 to 98 ps with the placement and the spare flops' arrivals.
- Top clock arrivals, +15 to +93 ps. Every spare flop is a sink, and the
  top's hang on leaf buffers added after the tree was balanced, so the mean
  register arrival that the figures take moved, most in shift, where
  ``scan_clk`` reaches every spare through the band's repeaters. The port
  budgets count from those arrivals, so the ports' slack moved with them;
  ``port_skew_ns`` fell from 0.391 to 0.344 ns and ``clock_skew_ns`` from
  0.548 to 0.467 ns.
- Chain setup at slow, +0.259 to +0.100 ns. The worst path is the readout's
  sum of the four banks, ``read_count[2]`` of bank 0 to
  ``sum_register[17]``, across two long wires (161 and 188 fF). Seven readout
  clusters stand among the banks' read registers and the sum register. The
  first full build, with the clusters placed after global placement (T6),
  read +0.269 ns. The shift setup and the typical and fast figures moved
  with it.
- Chain hold, +0.102 to +0.120 ns at slow and +0.087 to +0.124 ns at typical,
  with the placement; the fast figure is within 3 ps of 1.0's.
- Chain clock arrivals, -31 to +32 ps, and skew 0.346 to 0.394 ns: the 37
  spare flops are sinks of the chain's trees.

Power rose 3.5 mW at the top (287.7 mW). 2.8 mW of it is the four chains'
(0.70 mW each, 0.43 mW of which is clock power, with 37 spare flops on each
chain's trees), and 0.7 mW the top's own cells. IR drop rose from 0.077% to
0.101% in the chain and fell from 0.322% to 0.320% at the top, well within
the 1.5% of each level.
Cell area rose 11,837 um2 at the top and 9,451 um2 in each chain, of which
the spares and their ties are 9,879 and 8,502 um2 and the top's 146 antenna
diodes 795 um2 (30 in the candidate).

Clean-checkout run
------------------

``8fef96d`` was cloned into an empty folder, ``build/`` linked to a new
empty folder under ``/var/cache``, and ``make signoff SIGNOFF_ARGS=--record``
run with an empty ``HOME`` at ``THREADS=6``. Both levels' GDS came out
byte-identical to the trial build of ``runs/antenna.rst`` (A4), the chain's
to the first candidate's too, and the 15 text views equal the committed ones
(``rebuilt`` 15 of 15), so the figures above are this run's, and
``runs/signoff.csv`` is the one it wrote.

=========================  ======  =====  ==============================================================
Step                       Result  Min    Last verdict line
=========================  ======  =====  ==============================================================
``build-chain``            PASS    22
``signoff-chain``          PASS    13     SIGNOFF PASS afton_chain: 29 passed
``build-agc``              PASS    31
``topmetal2``              PASS    0
``utilization``            PASS    0      utilization: PASS
``spare-check``            PASS    0      spare-check: PASS
``spare-check-selftest``   PASS    0      spare-check-selftest: PASS
``handoff``                PASS    4      sdc-afton_chain-shift-fast: PASS
``signoff-agc``            PASS    9      SIGNOFF PASS afton_agc: 31 passed
``flat-timing``            PASS    0      flat-timing: PASS
``trunk-report``           PASS    0      trunk-report: PASS
``clock-slew``             PASS    0      clock-slew: PASS
``four-state``             PASS    0      four-state: PASS
``flat-timing-selftest``   PASS    0      flat-timing-selftest: PASS
``trunk-report-selftest``  PASS    1      trunk-report-selftest: PASS
``clock-slew-selftest``    PASS    0      clock-slew-selftest: PASS
``scan-shift-selftest``    PASS    0      scan-shift: FAIL (4 scan flops are on no chain, first u_chain0
``antenna``                PASS    18     antenna: PASS (2 layouts, no gate over a limit)
``scan-shift``             PASS    8      scan-shift: PASS
``extra-drc``              PASS    55     extra_drc: PASS (6 windows, 272 rules, no markers)
=========================  ======  =====  ==============================================================

The run took 109 minutes and its last line read ``20 passed, 0 failed``.
The ``handoff`` step's 20 checks all passed (its last line is the last
standalone-constraint check).

Earlier clean-checkout runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``5c70bb2`` (antenna trial A3) ran the same way: 19 of its 20 steps passed,
and ``make antenna`` failed on one gate at 206.1 (``runs/antenna.rst``).

The first candidate, ``4c1a88f``, ran before the antenna work, in the same
way. Both levels' GDS and the chain's views came out byte-identical to its
trial build's, as did the 15 text views.

=========================  ======  =====  ==============================================================
Step                       Result  Min    Last verdict line
=========================  ======  =====  ==============================================================
``build-chain``            PASS    18
``signoff-chain``          PASS    11     SIGNOFF PASS afton_chain: 29 passed
``build-agc``              PASS    26
``topmetal2``              PASS    0
``utilization``            PASS    0      utilization: PASS
``spare-check``            PASS    0      spare-check: PASS
``spare-check-selftest``   PASS    0      spare-check-selftest: PASS
``handoff``                FAIL    9      SIGNOFF FAIL afton_agc (not signed off): 30 passed
``signoff-agc``            FAIL    9      SIGNOFF FAIL afton_agc (not signed off): 30 passed
``trunk-report``           PASS    1      trunk-report: PASS
``flat-timing``            PASS    1      flat-timing: PASS
``clock-slew``             PASS    1      clock-slew: PASS
``four-state``             PASS    0      four-state: PASS
``flat-timing-selftest``   PASS    0      flat-timing-selftest: PASS
``clock-slew-selftest``    PASS    0      clock-slew-selftest: PASS
``scan-shift-selftest``    PASS    0      scan-shift: FAIL (4 scan flops are on no chain, first u_chain0
``trunk-report-selftest``  PASS    1      trunk-report-selftest: PASS
``scan-shift``             PASS    8      scan-shift: PASS
``extra-drc``              PASS    53     extra_drc: PASS (6 windows, 272 rules, no markers)
=========================  ======  =====  ==============================================================

The run took 99 minutes and its last line read ``17 passed, 2 failed``.

The ``handoff`` step failed because it ran the wrong command. It is a
prerequisite of ``signoff-agc`` and had no command of its own, so it took
``signoff-agc``'s command as a target-specific variable and ran the top's
sign-off before any view was built. That run, and the ``signoff-agc`` step
after it, failed only ``rebuilt`` ("differs from", with no built views) and
passed the other 30 checks. On the same build, ``make handoff`` then passed
20 of 20 checks, and every committed view equalled the built one byte for
byte. ``signoff run signoff/afton_agc.toml -j 6 --record`` then gave
SIGNOFF PASS (31 checks, ``rebuilt`` 15 of 15). ``82f587d`` gives the step
its own command, which the later runs used.
