Release 1.2: new base with the gain freeze and spare cells
==========================================================

Release 1.2 is a full rebuild of both levels from the committed files. The
gain freeze of release 1.1 is now in the RTL (``rtl/`` equals the RTL that
release 1.1 signed off), and both levels carry spare clusters for later
metal-only changes (``doc/plan.rst``, Spare cells). The outline is release
1.0's: 5,135.52 x 1,031.94 um at the top and 921,839 um2 for the chain.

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
