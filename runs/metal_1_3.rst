Release 1.3: metal revision of the 1.2 base
============================================

Release 1.3 is the first metal-only revision of release 1.2. It carries two
function changes, both made with the spare cells of the 1.2 layout, with the
same cells in the same places at both levels:

- Each chain holds its power window exponent until a restart or a gap in
  ``run`` opens a window (``doc/interface.rst``, Window exponent hold). The
  interface rule that the exponent may change only while the chains are idle
  is gone.
- ``ID`` carries ``REVISION`` in bits 15:12, 1 in release 1.3, so it reads
  0x41471102 (review finding B3).

Both RTL changes come after the RTL freeze, for the interface's window
exponent rule and for B3 (``doc/plan.rst``, RTL freeze). The RTL difference
against release 1.2 is ``eco/metal_1_3/rtl.patch``; ``make`` builds the base
from ``rtl/`` with that patch taken out again.

Change plan
-----------

The chain's pin register ``window_log2_pin`` (``u_power.window_log2[i]_reg``
in the netlist) now loads only when ``window_load = restart_pin |
~run_edge[2]``, and holds otherwise (``run_edge[1]`` is the pin register of
``run``, so ``run_edge[2]`` holds the sample captured two edges earlier, as
the interface says). In gates that is a NAND2 of
``~restart_pin`` and ``run_edge[2]`` and one MUX2 a bit in front of the
register's ``D``, fed back from its ``Q``. ``ID[15:12]`` is a MUX2 a bit on
the register block's read path, selected by the decode of the ``ID`` address,
with the tie of the revision value on ``A1``.

Each change is a list of pin connections (``eco/metal_1_3/afton_chain.patch``
and ``afton_agc.patch``). ``eco/metal_1_3/metal.mk`` applies it to the base's
final database, routes the changed nets with every other wire held, splices
their wiring into the patched database and writes the level's views again
(details under Flow).

Spare mapping
-------------

The figures are Manhattan distances between pin centers on the final
database (``build/<level>/mapping.txt``, written by the ``mapping`` stage).

Chain (one layout, all four copies):

======================  ===============================  ================================================
Function                Spare                            Connections and distances
======================  ===============================  ================================================
``~restart_pin``        ``spare_readout_06_inv_1_0``     from ``restart_pin_reg/Q`` 74.9 um
``window_load``         ``spare_readout_06_nand2_1_0``   from the inverter 9.7 um and ``run_edge[2]_reg``
                                                         36.8 um, to the four MUX2 4.4 to 104.1 um
hold, bit 0             ``spare_readout_06_mux2_1_1``    ``Q`` 116.9 um, pin buffer 37.0 um, ``D`` 101.0 um
hold, bit 1             ``spare_canceller_00_mux2_1_0``  ``Q`` 130.7 um, pin buffer 60.2 um, ``D`` 115.1 um
hold, bit 2             ``spare_canceller_04_mux2_1_0``  ``Q`` 40.5 um, pin buffer 24.6 um, ``D`` 24.6 um
bit 3 fan-out           ``spare_canceller_04_buf_2_0``   from ``Q`` 22.7 um, to the MUX2 117.9 um and the
                                                         scan input of bit 2's register 25.4 um
hold, bit 3             ``spare_readout_06_mux2_1_0``    buffer 117.9 um, pin buffer 56.7 um, ``D`` 126.1 um
======================  ===============================  ================================================

Bit 3's register already drove eight loads, the fan-out limit, so a spare
buffer carries its value to the MUX2 and takes over the scan input of bit 2's
register. The first trial connected the MUX2 to ``Q`` directly, and sign-off
found nine loads there.

Top:

=========================  ===============================  ==============================================
Function                   Spare                            Connections and distances
=========================  ===============================  ==============================================
``ID[12]``                 ``spare_readback_00_mux2_1_1``   read data from ``wire5347`` 59.2 um, the 1
                                                            from ``net625`` 23.7 um, to ``wire5346``
                                                            151.1 um
``ID[13]``                 ``spare_readback_00_mux2_1_0``   from ``wire5364`` 45.4 um, to ``wire5363``
                                                            114.8 um
``ID[14]``                 ``spare_readback_00_mux2_1_2``   from ``wire5379`` 76.5 um, to ``wire5378``
                                                            26.0 um
``ID[15]``                 ``spare_readback_00_mux2_1_7``   from ``wire5366`` 108.9 um, to
                                                            ``register_value_decoded[15]_reg/D`` 86.1 um
=========================  ===============================  ==============================================

Each MUX2 is selected by ``_02786_``, the output of ``_22176_``
(``sg13g2_nor4_2``, 115 to 136 um away), which is high when the access
address decodes ``ID``; equivalence proves the choice. The 1 of bit 12 comes
from ``net625``, the reset tie-high of ``g_band[1].u_band.power[0]_reg``,
and ``A1`` of bits 13 to 15 stays on its tie-low net. The next value of
``REVISION``, 2, moves two tie connections: bit 12's ``A1`` from ``net625``
to the cluster's tie-low net ``spare_readback_00_tie_1``, and bit 13's
``A1`` from ``spare_readback_00_tie_0`` to ``net625``.

The first top trial took the 1 from the cluster's spare tie-high, which had
no connection in the base. Sign-off's ``frozen`` then counted one cell added,
although the cell stood in both databases in the same place
(``base_layers`` passed): a cell without any connection in the start
netlist is not counted there. The revision now uses a tie-high net that
already has a load, and the spare tie-high stays free for a spare flop's
``RESET_B`` (review finding B11).

Freed tie inputs
~~~~~~~~~~~~~~~~

Every input that the change freed was an inner node of its tie net, so each
tie net that lost a load is routed again, whole, to the inputs that stay tied
(review finding B10). In the chain, 16 inputs were freed from seven tie nets,
which keep 5 to 7 loads each, and ``spare_readout_06_tielo_4`` is left with
no load. At the top, 9 inputs were freed from four tie nets, which keep 1 to
7 loads.

Flow
----

``make metal-agc`` runs these stages at each level, the chain first, and
``make views-chain`` writes the chain's views between them. A stage reruns
when the content of its inputs changes.

==========  ================================================================================
Stage       What it does
==========  ================================================================================
synth       synthesis of the 1.3 RTL with the flow's own script; the netlist is only the
            reference of equivalence (``files.synth``)
patch       reads the base's ``final.odb``, makes the connections of the patch file, removes
            the wires of every net whose pins changed, and lists those nets
route       in a session from the patched DEF, turns every other net's wiring into special
            wires, routes the changed nets on Metal1 to Metal5 and writes ``routed.def``
splice      puts the routed nets' wiring into the patched DEF, which keeps every other line
load        reads the spliced DEF and gives back ``dont_touch`` and each instance's placement
            status from the base
final       the flow's own final stage: database, DEF, netlists, parasitics, reports
mapping     the spare mapping and the routed nets' lengths (``mapping.txt``)
gds         the level's GDS, the top's with the 1.3 chain
==========  ================================================================================

The route stage works in rounds. A held net that the router finds in a
violation with a changed net, or that the checker finds in a marker once the
spliced layout is read with every net routed, is released and routed with
the change in the next round. The router did not flag every spacing to a
special wire that the checker finds, so the second check is the one that
matters: it found a Metal2 spacing marker in the chain that the router had
passed. The two markers that it reports in the chain's window involve no
routed net, and sign-off's routing check passes. The neighbours that
the trials released are listed in ``eco/metal_1_3/<level>.release`` and are
routed from the first round, so the release build needs one round at each
level. A net that reaches further than 100 um is routed in that session as a
clock net on Metal4 and Metal5, with only its pin stacks below, because the
global router does not count the held wires and otherwise laid every long
run on Metal3.

Trials
------

==========  ===========================================================================================
Trial       Result
==========  ===========================================================================================
T1          Chain on Metal1 to Metal3. Equivalence and antenna passed, and frozen failed: five rerouted
            nets had run on Metal4 and Metal5 in the base (``Via3`` and ``Via4`` gone), and bit 3's
            register drove nine loads. The set of masks went to Metal1 to Metal5, as the plan has it,
            and a spare buffer took bit 3's new load.
T2          Chain on Metal1 to Metal5, four neighbours released. Sign-off antenna failed on
            ``u_power.window_log2[3]``: 260 against 200 on Metal3 at ``result_exponent[3]_reg/D``. Layer
            adjustments and jumpers from the global router (``repair_antennas -jumper_only``) found
            nothing, since the global route had the net on Metal3 with no usage counted for the held
            wires.
T3          Long nets routed as clock nets on Metal4 and Metal5. Antenna, equivalence, frozen,
            electrical and slack passed; routing found one Metal2 spacing marker between a new wire and
            a held one (``net2371``), which the router had not flagged. The long nets also came back as
            clock nets in the spliced DEF, which the splice now refuses.
T4          All-nets check added to each round: the chain needed four rounds and six released
            neighbours, the top three rounds and two. Sign-off of the chain passed every check run but
            goals: 31 nets rerouted against a first figure of 22, which had left out the released
            neighbours and the tie that lost its only load.
T5          The development build through make: one round at each level with the released lists; the
            spare check found the spares FIRM instead of LOCKED after the DEF was read back, and the
            load stage now gives each instance its base status again.
T6          The top's sign-off of T5 counted one cell added (the spare tie-high, above). The 1 of
            ``REVISION`` moved to a band register's reset tie-high; three rounds released the same two
            neighbours as before.
==========  ===========================================================================================

Mask list
---------

``make mask-list`` compares each level's 1.3 GDS with the base's, the top's
with its chains merged, and writes the revision's mask order
(``views/mask_list/``). Nine layers changed at each level, all in the plan's
set; TopVia1, TopMetal1 and the 25 other layers are unchanged, base layers
included.

=============  ===============  ===============
Layer          Chain, shapes    Top with its
               added, removed   chains, added,
                                removed
=============  ===============  ===============
Metal1         49, 24           62, 33
Via1           42, 24           55, 33
Metal2         361, 327         498, 445
Via2           118, 108         164, 141
Metal3         321, 232         443, 306
Via3           65, 19           89, 27
Metal4         206, 41          270, 62
Via4           63, 7            80, 13
Metal5         107, 13          135, 26
=============  ===============  ===============

What the router did outside the change: it routed only the changed nets and
the released neighbours (six in the chain, two at the top), all on Metal1 to
Metal5. No clock net was routed again, because the trunks and leaves were
held like every other net; ``clock_tree`` in ``frozen`` passes at both
levels.

Picture
-------

.. image:: ../doc/metal_1_3_afton_chain.png
   :width: 800

.. image:: ../doc/metal_1_3_afton_agc.png
   :width: 800

``make metal-picture`` draws each level's change over the cells around it:
the used spares in red, the unused ones in yellow, and the new wires by
metal. In the chain the long runs to the exponent register's far loads go
east on Metal5. At the top the four read-back MUX2 stand in the read-back
cluster, and the new wires reach the read data repeaters west of it.

Release build
-------------

One ``make signoff SIGNOFF_ARGS=--record`` of ``b81a2a2`` from a clean
checkout, with ``build/`` linked to an empty folder under ``/var/cache`` and
``THREADS=6``, took 241 minutes: 25 of 25 steps passed (the last line read
``25 passed, 0 failed``). Its design and flow are those of ``55d75db``; the
commits after it change documents and the locked planned cells. ``extra-drc``
ran its six windows side by side in 119 minutes and found no marker. The
final GDS of both levels have the same SHA-256 as in the earlier run of
``4a5a6de`` below (top ``d5a80bdf...``, chain ``4fbc3be6...``), and
``runs/signoff.csv`` came out unchanged. The steps took longer than in that
run, which ran on another machine (``build-chain`` 53 minutes against 31).

=======================================  =======  =======
Step                                     Result   Minutes
=======================================  =======  =======
``build-chain``                          PASS     53
``abstract-equal-selftest``              PASS     0
``signoff-chain``                        PASS     25
``build-agc``                            PASS     67
``topmetal2``                            PASS     0
``utilization``                          PASS     0
``mask-list``                            PASS     0
``spare-check``                          PASS     0
``spare-check-selftest``                 PASS     0
``mask-list-selftest``                   PASS     0
``base-equal``                           PASS     0
``base-equal-selftest``                  PASS     0
``handoff``                              PASS     7
``signoff-agc``                          PASS     20
``flat-timing``                          PASS     1
``trunk-report``                         PASS     1
``clock-slew``                           PASS     1
``four-state``                           PASS     0
``flat-timing-selftest``                 PASS     1
``trunk-report-selftest``                PASS     3
``antenna``                              PASS     34
``clock-slew-selftest``                  PASS     0
``scan-shift-selftest``                  PASS     0
``scan-shift``                           PASS     14
``extra-drc``                            PASS     119
=======================================  =======  =======

Size against the planned cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked limits plan 14,000 cells for the top and 20,000 for each chain,
and sign-off's ``size`` check allows 1.5 times that. ``signoff run ...
--only lock,size`` on the synthesised netlists of this build, in the working
checkout (the clean checkout's runs report ``lock`` not applicable, having no
lock folder to compare with), passed at both levels, and the whole runs of
the build passed ``size`` as well:

===========  =======  ======  ===========  ===================  ======
Level        Planned  Bar     Synthesised  Counted by ``size``  Result
===========  =======  ======  ===========  ===================  ======
afton_agc    14,000   21,000  14,051       14,049               PASS
afton_chain  20,000   30,000  23,404       23,385               PASS
===========  =======  ======  ===========  ===================  ======

``size`` counts the cells without buffers and ties; the top's count leaves
out the cells inside the chains. ``lock`` found both locked limits files equal
to the project's copies.

Earlier run of ``4a5a6de``
~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``make signoff SIGNOFF_ARGS=--record`` of ``4a5a6de`` from a clean
checkout, with ``build/`` linked to an empty folder under ``/var/cache`` and
``THREADS=6``, took 144 minutes: 23 of 25 steps passed (the last line read ``23 passed, 2
failed``), ``extra-drc`` among them with no marker. The ``mask-list`` step had
no command of its own, and once the top's sign-off came to depend on it, it
took that step's command as a target-specific variable: it ran the top's
sign-off, which failed ``rebuilt`` for the missing mask lists, and so did
the top's sign-off step after it. ``55d75db`` gives the step its command. In
the same build, at ``55d75db``, ``make mask-list`` and the top's sign-off
with ``--record`` were run again and passed (last two rows below). The own
checks had read the netlists and parasitics of the first top run, which the
second writes the same. The first of those top runs was stopped by the
kernel's out-of-memory killer, with the extra DRC windows and the own checks
running beside it, and was started again at ``-j 4``.

=======================================  =======  =======
Step                                     Result   Minutes
=======================================  =======  =======
``build-chain``                          PASS     31
``abstract-equal-selftest``              PASS     0
``signoff-chain``                        PASS     17
``build-agc``                            PASS     42
``topmetal2``                            PASS     0
``utilization``                          PASS     0
``handoff``                              PASS     11
``spare-check``                          PASS     0
``spare-check-selftest``                 PASS     0
``mask-list-selftest``                   PASS     0
``base-equal``                           PASS     0
``base-equal-selftest``                  PASS     0
``mask-list``                            FAIL     12
``antenna``                              PASS     26
``signoff-agc``                          FAIL     14
``flat-timing``                          PASS     3
``trunk-report``                         PASS     3
``clock-slew``                           PASS     3
``four-state``                           PASS     0
``flat-timing-selftest``                 PASS     0
``clock-slew-selftest``                  PASS     0
``scan-shift-selftest``                  PASS     0
``trunk-report-selftest``                PASS     1
``scan-shift``                           PASS     15
``extra-drc``                            PASS     72
``mask-list``, again                     PASS     4
``signoff-agc``, again                   PASS     17
=======================================  =======  =======

Earlier clean-checkout runs of ``ae8f7a1``, ``b599d32`` and ``d76cbab``
were stopped by hand for the changes of T6 and of the four-state check,
which expected the 1.2 ``ID``, and one of ``f53040f`` stopped in its first
step: ``make views-chain`` did not build the base chain's abstract, which
the development build had from an earlier run. None of them is the release.

``make base-equal`` found the base's final DEF, netlist, GDS, abstract and
timing views of both levels equal to those of a build of release 1.2's own
commit (``8fef96d``) by ``make gds-agc abstract-chain``, whose hashes are
``eco/metal_1_3/base_1_2.sha256``.

Before and after
----------------

The tables compare every figure of the 1.3 runs above with a run of
release 1.2's configurations on the build of its commit (``--only
bench,logic,layout,timing``, ``runs/compare_figures.py``). That run has no
chain run for the top to take the chains' power from, so the top's power,
energy and IR drop rows are left out of its table: release 1.2's own run
gave 287.7 mW and 0.320% (``runs/base_1_2.rst``), and 1.3's gives 287.7 mW
and 0.320%. Two figures moved over 10 ps, both
in the chain: setup at typical (1.669 to 1.577 ns) and at fast (1.999 to
1.945 ns). The worst path at those corners is now the new one, from the
``window_log2[1]`` pin through its buffer, the spare MUX2 of
``canceller_00`` and about 240 um of new wire to
``u_power.window_log2[1]_reg``. At slow the readout's bank sum stays the
worst path, so the chain's worst setup is unchanged. ``synth_cells`` is the
synthesis of the 1.3 RTL, the reference of equivalence; the layouts keep the
base's cells.

``afton_chain``:

====================================================  =========  =========  ==========
Figure                                                1.2        1.3        over 10 ps
====================================================  =========  =========  ==========
bench_chain_msps                                      546        546
bench_lms_loop_cycles                                 5          5
bench_agc_loop_cycles                                 8          8
lines_percent                                         --         100
branches_percent                                      --         98.333
mutants_percent                                       --         100
control_mutants_percent                               --         100
synth_cells                                           23,445     23,404
logic_cells                                           23,426     23,385
registers                                             1,799      1,799
crossings                                             0          0
cells_added                                           --         0
cells_removed                                         --         0
cells_resized                                         --         0
cells_moved                                           --         0
nets_rerouted                                         --         31
die_area_um2                                          9.218e+05  9.218e+05
die_width_um                                          1094       1094
die_height_um                                         842.940    842.940
core_area_um2                                         9.054e+05  9.054e+05
core_width_um                                         1084       1084
core_height_um                                        835.380    835.380
placed_cells                                          31,109     31,109
cell_area_um2                                         4.363e+05  4.363e+05
macro_area_um2                                        2.301e+05  2.301e+05
utilisation_pct                                       73.600     73.600
wire_length_um                                        1.315e+06  1.316e+06
vias                                                  206,253    206,383
wire_length_Metal1_um                                 0          96
wire_length_Metal2_um                                 3.184e+05  3.185e+05
wire_length_Metal3_um                                 4.415e+05  4.414e+05
wire_length_Metal4_um                                 3.345e+05  3.348e+05
wire_length_Metal5_um                                 2.203e+05  2.211e+05
wire_length_TopMetal1_um                              0          0
wire_length_TopMetal2_um                              0          0
router_violations                                     0          0
power_mw                                              61.738     61.739
internal_power_mw                                     44.977     44.977
switching_power_mw                                    16.754     16.756
leakage_power_mw                                      0.006      0.006
clock_power_mw                                        9.401      9.402
sequential_power_mw                                   15.718     15.718
combinational_power_mw                                18.687     18.688
macro_power_mw                                        17.932     17.932
pad_power_mw                                          0          0
workload_energy_nj                                    2727       2727
ir_drop_pct                                           0.101      0.101
ir_drop_mv                                            1.207      1.207
drc_violations                                        --         0
wire_capacitance_slow_1p08V_125C_pf                   246.209    246.497
wire_capacitance_typ_1p20V_25C_pf                     219.830    220.086
wire_capacitance_fast_1p32V_m40C_pf                   193.450    193.676
setup_slack_func_slow_1p08V_125C_ns                   0.100      0.100
hold_slack_func_slow_1p08V_125C_ns                    0.120      0.121
setup_slack_func_typ_1p20V_25C_ns                     1.669      1.577      yes
hold_slack_func_typ_1p20V_25C_ns                      0.124      0.124
setup_slack_func_fast_1p32V_m40C_ns                   1.999      1.945      yes
hold_slack_func_fast_1p32V_m40C_ns                    0.060      0.060
setup_slack_shift_slow_1p08V_125C_ns                  20.551     20.551
hold_slack_shift_slow_1p08V_125C_ns                   0.120      0.121
setup_slack_shift_typ_1p20V_25C_ns                    22.276     22.275
hold_slack_shift_typ_1p20V_25C_ns                     0.124      0.124
setup_slack_shift_fast_1p32V_m40C_ns                  23.245     23.245
hold_slack_shift_fast_1p32V_m40C_ns                   0.060      0.060
period_ns                                             7.326      7.326
period_clk_canceller_ns                               7.326      7.326
period_clk_histogram_ns                               7.326      7.326
setup_slack_ns                                        0.100      0.100
hold_slack_ns                                         0.060      0.060
clock_arrival_clk_canceller_func_slow_1p08V_125C_ns   1.528      1.528
clock_arrival_clk_histogram_func_slow_1p08V_125C_ns   1.752      1.753
clock_arrival_clk_canceller_func_typ_1p20V_25C_ns     0.951      0.951
clock_arrival_clk_histogram_func_typ_1p20V_25C_ns     1.094      1.094
clock_arrival_clk_canceller_func_fast_1p32V_m40C_ns   0.633      0.633
clock_arrival_clk_histogram_func_fast_1p32V_m40C_ns   0.734      0.734
clock_arrival_clk_canceller_shift_slow_1p08V_125C_ns  1.528      1.528
clock_arrival_clk_histogram_shift_slow_1p08V_125C_ns  1.752      1.753
clock_arrival_clk_canceller_shift_typ_1p20V_25C_ns    0.951      0.951
clock_arrival_clk_histogram_shift_typ_1p20V_25C_ns    1.094      1.094
clock_arrival_clk_canceller_shift_fast_1p32V_m40C_ns  0.633      0.633
clock_arrival_clk_histogram_shift_fast_1p32V_m40C_ns  0.734      0.734
clock_latency_ns                                      1.752      1.753
clock_skew_ns                                         0.394      0.395
port_skew_ns                                          0.199      0.199
clock_slew_ps                                         65.754     65.754
timed_endpoints                                       9,490      9,490
exceptions                                            1          1
excepted_endpoints                                    0          0
all_levels_cells                                      --         23,385
====================================================  =========  =========  ==========

``afton_agc``:

===============================================  =========  =========  ==========
Figure                                           1.2        1.3        over 10 ps
===============================================  =========  =========  ==========
bench_chain_msps                                 546        546
bench_lms_loop_cycles                            5          5
bench_agc_loop_cycles                            8          8
lines_percent                                    --         99.686
branches_percent                                 --         99.405
mutants_percent                                  --         96.667
control_mutants_percent                          --         95
synth_cells                                      13,949     14,051
logic_cells                                      13,947     14,049
registers                                        1,530      1,530
crossings                                        82         82
cells_added                                      --         0
cells_removed                                    --         0
cells_resized                                    --         0
cells_moved                                      --         0
nets_rerouted                                    --         15
die_area_um2                                     5.3e+06    5.3e+06
die_width_um                                     5136       5136
die_height_um                                    1032       1032
core_area_um2                                    5.251e+06  5.251e+06
core_width_um                                    5126       5126
core_height_um                                   1024       1024
placed_cells                                     22,860     22,860
cell_area_um2                                    3.564e+05  3.564e+05
macro_area_um2                                   3.829e+06  3.829e+06
utilisation_pct                                  79.710     79.710
router_violations                                0          0
wire_length_um                                   2.137e+06  2.138e+06
vias                                             165,273    165,317
wire_length_Metal1_um                            0          0
wire_length_Metal2_um                            3.027e+05  3.027e+05
wire_length_Metal3_um                            7.983e+05  7.982e+05
wire_length_Metal4_um                            2.972e+05  2.974e+05
wire_length_Metal5_um                            7.274e+05  7.275e+05
wire_length_TopMetal1_um                         1.199e+04  1.199e+04
wire_length_TopMetal2_um                         0          0
internal_power_mw                                29.283     29.284
switching_power_mw                               11.432     11.434
leakage_power_mw                                 0.006      0.006
clock_power_mw                                   9.251      9.251
sequential_power_mw                              9.800      9.800
combinational_power_mw                           11.250     11.251
pad_power_mw                                     0          0
drc_violations                                   --         0
wire_capacitance_slow_1p08V_125C_pf              416.637    416.726
wire_capacitance_typ_1p20V_25C_pf                371.997    372.077
wire_capacitance_fast_1p32V_m40C_pf              327.358    327.427
setup_slack_func_slow_1p08V_125C_ns              0.235      0.235
hold_slack_func_slow_1p08V_125C_ns               0.208      0.208
setup_slack_func_typ_1p20V_25C_ns                2.852      2.852
hold_slack_func_typ_1p20V_25C_ns                 0.134      0.134
setup_slack_func_fast_1p32V_m40C_ns              3.015      3.015
hold_slack_func_fast_1p32V_m40C_ns               0.055      0.055
setup_slack_shift_slow_1p08V_125C_ns             6.661      6.661
hold_slack_shift_slow_1p08V_125C_ns              0.176      0.176
setup_slack_shift_typ_1p20V_25C_ns               6.921      6.921
hold_slack_shift_typ_1p20V_25C_ns                0.089      0.089
setup_slack_shift_fast_1p32V_m40C_ns             7.060      7.060
hold_slack_shift_fast_1p32V_m40C_ns              0.031      0.031
period_ns                                        7.326      7.326
period_clk_smp_ns                                7.326      7.326
period_pclk_ns                                   20         20
period_scan_clk_ns                               40         40
setup_slack_ns                                   0.235      0.235
hold_slack_ns                                    0.031      0.031
clock_arrival_clk_smp_func_slow_1p08V_125C_ns    3.505      3.505
clock_arrival_pclk_func_slow_1p08V_125C_ns       5.076      5.076
clock_arrival_clk_smp_func_typ_1p20V_25C_ns      2.190      2.190
clock_arrival_pclk_func_typ_1p20V_25C_ns         3.124      3.124
clock_arrival_clk_smp_func_fast_1p32V_m40C_ns    1.481      1.481
clock_arrival_pclk_func_fast_1p32V_m40C_ns       2.083      2.083
clock_arrival_scan_clk_shift_slow_1p08V_125C_ns  5.182      5.182
clock_arrival_scan_clk_shift_typ_1p20V_25C_ns    3.208      3.208
clock_arrival_scan_clk_shift_fast_1p32V_m40C_ns  2.139      2.139
clock_latency_ns                                 5.182      5.182
clock_skew_ns                                    0.467      0.467
port_skew_ns                                     0.344      0.344
clock_slew_ps                                    104.885    104.885
timed_endpoints                                  9,973      9,973
exceptions                                       17         17
excepted_endpoints                               174        174
max_delays_ns                                    7.300      7.300
all_levels_cells                                 --         107,589
die_aspect_ratio                                 --         4.977
===============================================  =========  =========  ==========


Hand-off and abstract
---------------------

The chain's abstract is equal to 1.2's in every pin and obstruction, and no
pin's antenna figures moved, because the changed nets lie behind the pin
buffers (``make abstract-equal``). The top's hand-off passed 23 of 23
checks; its views against 1.2's are listed in ``doc/integration.rst``.

Findings
--------

``doc/design_review.rst`` (Metal revision review) has a row for each of the
base review's findings that the change answers (B3, B8, B9, B10, B15, B16)
and for each of the 21 findings of the review of the change (M1 to M21).
B8: the routed nets run 0.96 to 1.46 times their Manhattan reach. B9: two
of twelve used outputs were covered by a neighbour's Metal2 wire, and both
neighbours were routed again. B10: every freed tie input was an inner node.
B16: equivalence needed nothing for the used spares.

Not run or open
---------------

- The held exponent after scan shift (M5) is not simulated.
- The next value of ``REVISION`` was not built; its two tie moves are listed
  above.
- B1 stays open for the next full-mask base.
