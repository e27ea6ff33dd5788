Afton-AGC design review
=======================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it. Thirteen
faults came out of the first review (R1 to R13) and six out of a second review
of the changed plan (S1 to S6). Every fix is now part of the specification
(``doc/plan.rst`` and ``doc/interface.rst``). Each row names the testbench run
or the flow step that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A chain is switched off mid-burst. Its gate closes one cycle later with
       ``bb_valid`` high on the last word, so the baseband takes that word for
       the whole gap, the next burst starts with stale words, and pending
       histogram updates freeze until the next opening.
     - serious
     - ``run`` is separate from the gates and ``bb_valid`` is ``run`` piped
       with the data. A stop drains the pipeline and the histogram loop before
       the gates close. A start opens the gates and refills the reference
       before ``run`` rises.
     - ``+test=gating``: stops of 2,000 cycles mid-burst, valid words equal to
       running input cycles, the first word after restart and a later readout
       compared with the model
   * - R2
     - One lane sees bins 40, 41, 40. The third read meets the first write of
       bin 40 in the same cycle and gets the old count, so the bin ends one
       short. Only consecutive equal bins were forwarded.
     - serious
     - The incoming bin is compared with both updates in flight, the nearer
       first, and the read data is discarded whenever a forward applies.
     - ``+test=histogram``: lane patterns A A, A B A, A B C A and A B A B,
       counts near 65535 and a 1 LSB noise stream
   * - R3
     - A burst ends on a clipping sample. The clip flag is frozen behind the
       gate, and the free-running decision walks the shared code to its lower
       limit during the gap.
     - serious
     - Chain status is qualified by the chain's delayed ``run``. Stopped chains
       take no part, the code and hold-off hold while no chain runs, and the
       windows restart at a start.
     - ``+test=agc``: clip in the last running cycle, all chains stopped for
       10,000 cycles with the code unchanged and equal on all four, then one
       stopped chain holding a high result
   * - R4
     - ``rst_smp_n`` alone meets an APB write in flight. The ``pclk`` side
       cannot see the reset, so it waits for an acknowledge that never comes,
       or the write lands after the reset.
     - serious
     - A third synchronizer carries the ``clk_smp`` reset state into ``pclk``,
       where the APB slave refuses and aborts accesses with ``apb_pslverr``.
       The request synchronizer has no reset. The 32-cycle minimum covers the
       abort round trip of about 17 cycles. An access that meets the reset may
       have taken effect.
     - ``+test=reset_smp`` and ``+test=reset_apb``: each reset at its minimum
       length, started in each ``clk_smp`` cycle of a read and of a write,
       every access ending within its bound and the next one completing
   * - R5
     - A 100 um band. At the cut west of the center about 320 to 340 east-west
       nets need Metal3 and Metal5, against about 395 usable tracks, and three
       harmonics add 48 more.
     - serious
     - The band is about 140 um, derived from the net count at every cut at
       no more than 60% of the tracks. Links stay narrow, and no Metal5 strap
       runs in the band's busiest rows.
     - band net count script on the placed top, and global route of the top
       without overflow in the band
   * - R6
     - With a window of 64 cycles and a hold-off of 8, one high result is
       compared again after every hold-off, so the code steps about seven
       times on one measurement.
     - moderate
     - The decision acts once per window result, discards a window that
       overlaps a step, and has a hold-off no shorter than the round trip
       (16 at least).
     - ``+test=agc``: a power step with window 2^6 and hold-off 8 (acting as
       16), at most one step per window result and one per clip event within
       the round trip
   * - R7
     - One bin receives 70,000, 66,000, 60,000 and 64,000 counts on the four
       lanes. Two banks saturate and the 18-bit sum reads 4,930 short with no
       sign of it.
     - moderate
     - The readout returns the sum with a flag that is set when any bank is
       at 65535.
     - ``+test=histogram``: one lane held on one bin past 65535 counts, the
       others low, then a readout compared with the model
   * - R8
     - A spur with a 21-row period, weights converged, then 4,000 cycles with
       the reference gate closed. The stopped row counter slips the reference
       by 171 degrees, so the held weights double the spur until the loop
       reconverges.
     - moderate
     - The row counter and the phase accumulators run on free-running
       ``clk_smp``. Only the tables, the rotation and the broadcast register
       are gated.
     - ``+test=gating`` with a period-21 spur: residual spur power over the
       first 64 cycles after restart no worse than at the end of the burst
       before
   * - R9
     - A table has 48 read-data pins over 575 um and one clock pin, and the
       fanout limit is 8, so its capture registers cannot share the SRAM's
       leaf buffer. On a later leaf the derated 5.7 ns read leaves under 1 ns.
     - moderate
     - The capture registers sit on sibling leaves under one parent with the
       SRAM's clock pin, which is never later than they are. No logic is in
       front of them, and 0.1 ns is booked for the sibling skew.
     - report of each SRAM read path at slow with OCV after clock tree
       synthesis, and the fanout of every clock net
   * - R10
     - ``clk_histogram`` has about 380 flops and 8 SRAM clock pins against
       about 1,600 flops on ``clk_canceller``. Its tree comes out one level
       (about 0.2 ns) shallower, and the skew reaches about 0.65 ns against 0.6.
     - moderate
     - The chain's clock tree script gives both clock pins one latency target
       and pads the shallower root.
     - chain clock tree report of least and greatest latency per clock pin,
       and the trunk report split per tap into canceller and histogram
   * - R11
     - A 950 x 800 um chain leaves 530,000 um2 beside the SRAMs, 13.8 um2 a
       cell at 52%. The scan flops and adder-heavy logic need about
       303,000 um2, which is 57%.
     - moderate
     - The chain is about 1,000 x 810 um and the die about 4,800 x 960 um,
       both estimates until the first synthesis fixes them at 52%.
     - utilization script on the chain floorplan after the first synthesis
   * - R12
     - An APB table write launches from free-running register block flops into
       ``A_DIN`` and ``A_BM`` of a table, which need 1.08 ns of hold at slow
       and not the 0.85 ns that was budgeted.
     - minor
     - Write-staging registers sit at the table pins on the reference gate's
       clock, and 1.08 ns is budgeted wherever other paths meet those pins.
     - hold into the table input pins at slow and fast, in sign-off timing
   * - R13
     - Two 596 x 119 um tables are stacked above the NCO. Only the lower one
       faces it, and the upper table's 110 nets cannot cross the lower one's
       Metal1 to Metal4 blockage.
     - minor
     - The lower table is MX and the upper R0, both facing a shared channel
       with their capture and staging registers. The center is about 700 um
       wide, which leaves side gaps of about 50 um, and TopMetal1 takes the
       rest.
     - center floorplan, global route of the top without overflow at the side
       gaps, and the timing of the capture to rotation paths

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A table access held the row counter, which shifted the reference
       against the spur by the length of the access (69 degrees on a 21-row
       period after a 4-cycle hold). Held weights then made the spur worse.
     - moderate
     - The row counter keeps running during a table access. Only the SRAM
       address is switched to the accessed row.
     - ``+test=nco`` and ``+test=gating``: a table access in a stop gap, with
       the outputs after restart compared with the model, whose counter never
       stops
   * - S2
     - A clip in mid-window was either lost, because it was read only with the
       strobe, or waited for the window end, over 1,000 cycles against the
       10-cycle bound of the AGC loop.
     - serious
     - A clip from a running chain steps the code down in the cycle in which
       it arrives, subject to the hold-off. Only the power comparisons wait
       for a window result.
     - ``+test=agc``: clips in mid-window, and ``FIGURE agc_loop_cycles``
   * - S3
     - Chains started at different times had unaligned power windows, so the
       decision compared results of different windows and raised the code
       falsely or stepped twice.
     - serious
     - The window counters of all running chains restart in the same cycle
       whenever any chain starts, and one decision is taken per common window
       from all running chains.
     - ``+test=agc``: chains started at different times, with one step at most
       per common window
   * - S4
     - The weight update was unconditional, so the weights adapted to stale
       references while the pipeline refilled at every start.
     - moderate
     - The update is enabled only by ``run`` delayed to the correlation
       stage, and the weights hold otherwise.
     - ``+test=gating``: the first outputs after each restart compared with
       the model, and ``+test=lms``
   * - S5
     - An APB read that met a ``clk_smp`` reset could complete without an
       error but with cleared data, because the reset cleared the read data
       register while the acknowledge was still in the ``pclk`` synchronizer.
     - serious
     - The read data registers have no reset and load only when an access
       completes.
     - ``+test=reset_smp``: the reset started in each ``clk_smp`` cycle of a
       read, which must return the right data or end with ``apb_pslverr``
   * - S6
     - The truncating shift ``c >> mu`` on a signed value rounds towards minus
       infinity and biases every update by about half an LSB. The loop then
       settles with a residual spur of about 1.5 sample LSB at ``mu`` = 7.
     - moderate
     - Each weight accumulator carries 7 more fraction bits, the largest
       ``mu``, so the shift discards nothing. The multipliers take the upper
       16 bits, and the loop stays at 5 cycles.
     - ``+test=lms``: bit-exact with the model's case at ``mu`` = 5, and the
       residual spur after convergence. Other ``mu`` values are met only in
       the runs that start from random register contents.

Floorplan revision review
-------------------------

The revised outline (chains on half strap pitches, the north strip and the
grid per chain, ``doc/plan.rst``) was reviewed against the requirements by a
reviewer who was given only the requirements and the revised section of the
plan, and who worked the arithmetic through it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
   * - F1
     - The 221-row chain core (1,084.0 x 835.38 um) holds 905,552 um2, 1,619
       um2 short of the 907,171 um2 that 52% asks for, so utilization starts
       at 52.13%, and neither the chain width nor the center is a whole
       number of sites.
     - minor
     - None. The floorplan takes the nearest row, and the floorplan check
       holds utilization to 52% within one point. The rows stop on the last
       whole site.
     - ``make check-floorplan`` in CI (52.13%), and the chain's whole run
   * - F2
     - The plan said that the area ceiling left room for two more strip rows,
       but the ratio binds first: at 5,135.52 um the die may grow by 5.54 um
       at most.
     - moderate
     - The plan now says that one more row fits and no more.
     - ``doc/plan.rst``, the outline goals of the top's whole run
   * - F3
     - The outline figures were recomputed and agree. The east margin is 5.12
       um, not 4.8 um, because the core's east edge is rounded to a site.
     - minor
     - None.
     - the top's floorplan log
   * - F4
     - The plan said that the center keeps ``u_chain2`` on a half pitch, but
       it stands on a whole pitch from ``u_chain0``, and the table fit in the
       center was not shown.
     - minor
     - The plan now gives the table (596.48 um) and its two 50 um side gaps
       in the 711.20 um center, and says that ``u_chain2`` stands on the
       pitch.
     - ``doc/plan.rst``, the top's floorplan log
   * - F5
     - The halo takes two rows above each chain and also two below it, so the
       band has 41 rows of cells under the chains, not 43.
     - minor
     - The plan now counts both.
     - ``doc/plan.rst``
   * - F6
     - Straps at the channel middles, where two chains' offsets meet, could
       come too close or leave a strap with no chain pin under it.
     - minor
     - None needed: the nearest same-net straps across a channel are 38.4 or
       115.2 um apart, and a strap without a chain pin is fed through the
       rails.
     - grid stage (every chain strap pin met on its track, 224 joins), top
       DRC
   * - F7
     - The boundaries between the band regions of ``u_chain1`` and
       ``u_chain2`` and the center were not defined, so a center strap could
       land within TopMetal1 spacing of a band strap of the other net.
     - serious
     - The band regions end at the chains' outer edges and the center region
       runs from ``u_chain1``'s east edge to ``u_chain2``'s west edge with
       its own offset. The nearest straps across each boundary are 111 and 73
       um apart.
     - grid stage, top DRC and LVS in the whole run
   * - F8
     - How one grid per chain is drawn was not stated, and pdngen may not
       accept it.
     - moderate
     - Each region is a voltage domain with the same nets and a grid of its
       own.
     - grid stage (pdngen with nine regions and the table grid),
       ``check_power_grid`` in the flow's gate
   * - F9
     - The strip's straps are short and may not be met by the chip's
       TopMetal2, so the strip may be fed only through joins to the chain
       pins, which the top's analysis might see as floating.
     - serious
     - Every strip strap is joined to the chain's strap pin below it, and the
       top's own TopMetal1 straps are its supply pins.
     - ``check_power_grid`` at placement (every shape connected), the top's
       IR check
   * - F10
     - The strip's current and rail drop are small, and it has no Metal5,
       against the plan's three layers everywhere.
     - minor
     - None.
     - the top's IR check
   * - F11
     - The IR split between the levels does not state where the chip feeds
       the straps, so part of the drop along a chain strap may fall between
       the two levels.
     - moderate
     - Open: both levels are analysed from ideal supplies on their TopMetal1
       pins, and the chip's TopMetal2 pitch is an integration assumption
       (``doc/integration.rst``).
     - the IR checks of both whole runs, from their pins
   * - F12
     - The Metal5 pitch under the chain SRAMs' supply pins was not shown for
       the two-port SRAM.
     - minor
     - None: the chain's grid reaches every SRAM supply pin.
     - the chain's grid check
   * - F13
     - North and south pin counts fit their edges.
     - minor
     - None.
     - pin stage, pin-side check in CI
   * - F14
     - The west pins must sit in the band's height beside ``u_chain0``.
     - minor
     - None: the pin orders place them there.
     - pin stage, pin-side check in CI
   * - F15
     - The band's 60% track share had no budget in the revised section, and
       could break with more nets or widened clock spacing.
     - moderate
     - The plan's earlier count stands (about 340 nets at the busiest cut),
       and the utilization check counts every cut of the final top.
     - ``make utilization`` on the final top
   * - F16
     - The block draws no TopMetal2.
     - minor
     - None.
     - ``make topmetal2``

Gain freeze review (release 1.1)
--------------------------------

The gain freeze was reviewed from the requirements, the ``Gain freeze``
sections of ``doc/interface.rst`` and the ECO plan (``eco/gain_freeze/README.rst``)
alone, with no access to the RTL, and 22 findings came out (G1 to G22). The
fixes are in those two documents, in the patch and in the ECO scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``FREEZE`` shares ``AGC_HOLDOFF`` with the hold-off, so a read that ends
       with an error (zero) written back sets the hold-off to 0, two writers
       lose each other's ``FREEZE``, and release 1.0 software that writes the
       upper bits freezes the gain.
     - serious
     - Firmware rules in the interface note: one owner, no write-back of a
       failed read, read-back after the write, bits 31:16 written 0 by 1.0
       software. The field stays where the specification puts it.
     - ``+test=freeze``: ``AGC_HOLDOFF`` read as the first access after each
       reset and read back after every freeze write. The two-writer race is a
       firmware rule and is not tested in the block.
   * - G2
     - The plan said the code register holds while frozen, which would refuse
       an accepted ``AGC_CODE`` write and delay the reset.
     - serious
     - Reset and an accepted ``AGC_CODE`` write keep their priority over the
       freeze (RTL and plan), and an ``AGC_LIMITS`` write while frozen leaves
       the code alone (interface note).
     - ``+test=freeze``: ``AGC_CODE`` accepted while frozen and idle, refused
       while frozen and running, ``rst_smp_n`` while frozen in mid-traffic;
       ``make eco-four-state``
   * - G3
     - The new flop's clock leaf was chosen by name and fanout only, so it
       could sit behind a clock gate and lose writes while the gate is shut.
     - serious
     - ``freeze.tcl`` traces each candidate leaf back through buffers and
       inverters and takes only leaves whose root is the scan neighbour's
       (``u_clk_smp_mux.u_mux/X``).
     - patch stage log; sign-off ``equiv`` clocks item and ``frozen``
       clock tree item on the ECO configuration; ``make eco-trunk-report``
   * - G4
     - The ``[frozen]`` exceptions and the goals came from the same run, so a
       patch that copied far more logic than needed would still pass.
     - serious
     - Absolute goals in the ECO configuration, set from the patch size that
       ``cones.py`` reports before layout, with zero resized and zero moved
       released cells. Equivalence shows that every removed cell was dead.
     - sign-off ``goals``, ``frozen`` and ``equiv`` on the ECO configuration
   * - G5
     - The release's own ECO stage, run after the patch, resized and moved
       released cells (10 of each in one trial run).
     - serious
     - ``repair.tcl`` replaces it. There, and in the patch stage, a released
       cell that repair resizes gets its master back in place, and only new
       cells are legalized.
     - sign-off ``frozen`` placement and the ``cells_resized`` and
       ``cells_moved`` goals
   * - G6
     - Edge 0 is internal, so the freeze timing table cannot be checked from
       the pins.
     - minor
     - The interface note maps a clip at edge ``n`` to its step at ``n + 5``
       and shows edge 0 through an ``AGC_CODE`` write while idle.
     - ``+test=freeze``: edge 0 found from ``AGC_CODE`` writes, then
       ``FREEZE`` and its release written in every cycle around a clip's step
   * - G7
     - The scan stitch could put the new flop in the wrong chain or position
       while a flush test still passes.
     - moderate
     - The stitch follows ``holdoff[15]_reg`` in chain 8, and the scan enable
       is the neighbour's buffered ``scan_en``. The hand-off notes say that
       chain 8 grows by one flop.
     - ``make eco-scan-shift`` (chains traced from the netlist and flushed),
       ``make eco-freeze-off`` (only ``g_band[2].u_band.window_log2[1]_reg/SCD``
       differs), sign-off shift-mode slack
   * - G8
     - Unnamed registers carry other numbers in each netlist, so a cone could
       reach the wrong twin.
     - moderate
     - ``cones.py`` pairs them by the function at their inputs and stops on a
       released register without a partner. ``rename.py`` uses that pairing.
     - ``cones.py`` report (12 paired), sign-off ``equiv`` registers item
   * - G9
     - The ECO could run on a rebuilt top that is not release 1.0.
     - moderate
     - ``patch.sh`` checks both levels' GDS against ``released.sha256``.
     - patch step of every ECO build
   * - G10
     - Nothing showed that the design is unchanged with ``FREEZE`` at 0.
     - moderate
     - A proof of the patched layout netlist against the released one with
       ``freeze_reg`` held at 0.
     - ``make eco-freeze-off`` and its self-test (held at 1, must fail)
   * - G11
     - A released exception could match the new paths, or name a swept cell.
     - minor
     - The constraints name no cell of the gain decision or register block,
       and ``read_constraints`` stops on an object that matches nothing.
     - sign-off ``sdc``, ``exceptions``, ``constrained`` and ``slack`` on the
       ECO configuration
   * - G12
     - Resets in mid-traffic could leave ``FREEZE`` set or the pins unknown.
     - moderate
     - ``rst_smp_n`` clears ``FREEZE`` synchronously, ``presetn`` leaves it.
     - ``+test=freeze``: ``rst_smp_n`` alone and in mid-traffic, ``presetn``;
       ``make eco-four-state``
   * - G13
     - A dropped step's hold-off value was not stated where the same write
       changes the hold-off.
     - minor
     - The interface note says the dropped step loads the value held before
       the write.
     - ``+test=freeze`` checks a dropped step's hold-off; a write that also
       changes the hold-off is not run
   * - G14
     - Window edges, stops while frozen and what counts as running were not
       defined for the freeze.
     - minor
     - The released definitions hold (plan, common gain decision); the freeze
       only masks the step.
     - ``+test=freeze``: spoiled windows after landed and dropped steps, starts
       and stops while frozen
   * - G15
     - A digital gain or window exponent change while frozen could spoil the
       first result after release.
     - minor
     - None. The released rules for configuration changes while running hold.
     - ``+test=freeze`` (``freeze_config``, from release 1.2): a gain change
       and a window exponent change while frozen, running and idle, with the
       first result after the release, its edge and its code checked against
       the model (``tests/cases/gain_freeze_config_cases.hex``)
   * - G16
     - The hand-off views, trunk report and ``ID`` were not said to change or
       not.
     - minor
     - ``make handoff-eco`` compares the block LEF and standalone constraints
       with release 1.0's. ``ID`` is unchanged, and software finds 1.1 by
       reading back ``FREEZE``.
     - ``make handoff-eco``, ``make eco-trunk-report``
   * - G17
     - The ECO's routing could leave the released layers or keep-outs.
     - minor
     - The ECO routes on the flow's layers (Metal2 to TopMetal1).
     - sign-off ``routing``, ``drc`` and ``lvs`` on the ECO GDS;
       ``make eco-topmetal2``, ``make eco-extra-drc``
   * - G18
     - Equivalence holds ``scan_en`` at 0, so scan pins go unchecked.
     - minor
     - None in the design.
     - ``make eco-scan-shift``; ``make eco-freeze-off`` compares the scan pins
       too
   * - G19
     - The sweep stops at registers and counts antenna diodes as loads, so
       dead logic could stay.
     - minor
     - The sweep removes a dead cell's antenna diodes with it. No register
       loses its loads in this patch, since every one keeps its scan output.
     - the patch stage's list of swept cells
   * - G20
     - The endpoint comparison might leave out the partitions' inputs.
     - minor
     - None: every input of the SRAMs and the chain partitions is compared.
     - ``cones.py`` report
   * - G21
     - Endpoint names without hierarchy might be ambiguous.
     - minor
     - ``cones.py`` stops on an endpoint that names no cell.
     - ``make eco-cones-selftest``
   * - G22
     - Wording: the code "holds" despite ``AGC_CODE``, the hold-off "is not
       loaded" despite a dropped step, "accepted at any time" despite resets.
     - minor
     - Reworded in the interface note.
     - read

Base review (release 1.2)
-------------------------

Release 1.2 folds the gain freeze into the RTL and adds spare cells at both
levels. The spare plan (``doc/plan.rst``, Spare cells) and the RTL of 1.2
were reviewed from the requirements, the specification and the plan alone,
with the RTL compared against release 1.1's patched copy
(``eco/gain_freeze/gain_freeze.patch`` on ``52a91ca``): ``rtl/`` is identical
to it. 20 findings came out (B1 to B20). The Fix column says what was done;
where nothing was done the row says so and the item stays open in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A fix needs a new control bit inside every chain, for example the free
       bit 11 of ``CHAIN_CONFIG<k>`` to move the histogram bin from ``>> 3``
       to ``>> 4``, or a new status bit from the chain to the register block.
       The chain has no unused pin, and every chain input is registered in the
       band and again at the chain's pins. No spare of either level can carry
       the bit across the boundary, and a new pin changes the chain's abstract
       and pin order, which is more than a metal change of one level.
     - serious
     - Not done. Spare pins change the partition's interface, pin order and
       abstract, which this base keeps as released. A fix that needs a new bit
       across the chain's edge is a full mask change.
     - open (README)
   * - B2
     - A fix changes what a 14-bit field reads back (``CHAIN_POWER<k>`` or a
       threshold of ``AGC_THRESHOLDS``) or the 18-bit sum of
       ``HIST_BIN<k>[b]``. It needs one multiplexer per bit at the register
       block's read multiplexer. A center cluster holds two MUX2, an AOI21
       and an OAI21, and with 170 um diamonds about two or three clusters
       stand within 200 um of the read multiplexer, which is enough for some
       six to nine bits. The fix table gives "a mux on a read-back" with no
       width.
     - moderate
     - A read-back cluster at the centroid of the register block's registers:
       eight MUX2, two flops, a NAND2. With the center clusters' MUX2 within
       reach, a read-back change of eight bits is planned; wider ones take
       AOI21 and OAI21 pairs or are a full mask change.
     - ``make spare-check`` lists the ``readback`` cluster and its cells on the
       top's final database
   * - B3
     - ``ID`` reads 0x41470100 + H in releases 1.0, 1.1 and 1.2, and synthesis
       folds the constant into the read multiplexer's logic. After a metal fix
       software cannot tell the fixed part from the unfixed one, and changing
       an ``ID`` bit takes spare gates in the read path (B2) rather than a
       swap of one tie connection.
     - moderate
     - Not done. A metal-programmable revision field is a new register field,
       which the interface of this base does not have.
     - open (README)
   * - B4
     - The fix table makes a gate on a clock-gate enable with AND2, OR2 or
       NOR2, but the chain gates stand in the band, whose mix has no AND2 or
       OR2. One new term on both gates of a tap takes the NAND2 and an
       inverter for one gate and the MUX2, used as an AND through its tied-low
       input, for the other. That leaves the tap's cluster with a NOR2, an
       inverter, the buffer and the flop.
     - minor
     - An AND2 and an OR2 were added to the band mix.
     - ``make spare-check``, spares by master and region
   * - B5
     - The ``pclk`` domain, about 100 flops in the band's first 150 um, has at
       most one spare flop, the one of the west-end cluster. A fix that adds a
       third stage to both ``pclk`` synchronizers of the crossing (acknowledge
       and ``clk_smp`` reset state) needs two ``pclk`` flops, and no other
       cluster has one. The reach figure cannot see this, because it measures
       the distance from a register to the nearest spare flop of any clock.
     - moderate
     - The west end's mix holds a second flop, on ``pclk_root``.
     - ``make spare-check`` lists each spare flop's clock net
   * - B6
     - A top fix adds an east-west net between the register block and a west
       tap, for example a new term on chain 0's gate enables. It must cross
       the cut just west of the center, which holds 411 nets on 59.3% of the
       693 Metal3 and Metal5 tracks, 4 nets under the 60% ceiling. The
       metal-only change is Metal1 to Metal4, so Metal5, which carries part
       of the band's east-west nets, is closed to the fix, and the plan gives
       no figure for free Metal3 tracks. A chain fix meets the same limit,
       since the chain routes its signals up to Metal5.
     - moderate
     - The metal-only set is Metal1 to Metal5 with Via1 to Via4 (plan). No
       Metal3 track reserve was set.
     - the plan's layer list; band track use stays as ``make utilization``
       reports it
   * - B7
     - The north strip's clusters can combine only the baseband nets already
       in the strip. A fix that masks ``bb<k>_valid`` with a register bit has
       no way in, because over a chain the top routes only on TopMetal1, which
       the change excludes. The bit would run north through a side gap of the
       center, past both tables, and along the 18.90 um strip, about 3 mm for
       chain 0.
     - minor
     - The plan says that strip clusters serve polarity and buffering fixes of
       the baseband ports only.
     - the plan
   * - B8
     - Reach is a Manhattan distance, but an SRAM blocks Metal1 to Metal4 and
       Metal5 is outside the change. A capture register in the channel between
       the two stacked tables can stand 150 um from a cluster below the lower
       table (118.78 um tall) and pass the 200 um bound, while a wire between
       them has to leave the channel through a 50 um side gap, up to about
       700 um long.
     - minor
     - Not done. Reach stays a Manhattan distance.
     - open (README)
   * - B9
     - A spare output has no net, so the router never shows that its pin can
       be reached. An output pin covered by a tie wire, a neighbour's route or
       a via stack under a Metal5 strap is found only when a fix is routed.
     - minor
     - Not done. The spares' output pins are not checked for access.
     - open (README)
   * - B10
     - A tie net with up to eight loads is routed as a Steiner tree, so a
       spare input can be an inner node with other inputs behind it. Cutting
       its wire to free it leaves those inputs floating. Inside a chain the
       router can also take a tie net up to Metal5, which the change must not
       touch. "A cut of its Metal1 or Metal2 tie wire" holds only for a leaf
       on Metal1 or Metal2.
     - moderate
     - The plan says that freeing an inner node of a tie tree rewires the
       inputs behind it. Tie nets are not kept to Metal1 and Metal2.
     - open (README)
   * - B11
     - A fix that uses a spare flop must drive its ``RESET_B`` high, since the
       pin is an asynchronous active-low clear and is tied low. The clusters
       hold only ``sg13g2_tielo``, so the 1 has to come from a spare inverter,
       NAND2 or NOR2 with tied-low inputs. In a band cluster a re-timed bit
       with a synchronous reset then takes the flop, an inverter for
       ``RESET_B``, and the NAND2 and the other inverter for the reset term.
       The plan's note on a used spare flop names only scan.
     - moderate
     - Every mix with a flop holds a ``sg13g2_tiehi`` with no load. ``RESET_B``
       stays tied low, so an unused spare flop holds 0.
     - ``make spare-check``, spares by master
   * - B12
     - The chain's spare flop takes the clock of its nearest register. Where
       that is a canceller register, the readout cluster's flop hangs on
       ``clk_canceller``. A fix that re-times ``hist_saturated`` by one edge
       with it fails: a ``HIST_BIN`` read while the chain is idle opens the
       histogram gate alone (``histogram_enable`` is ``open_next |
       histogram_access``), so the spare is never clocked and the read
       returns a stale flag. Moving its clock pin does not help in the
       canceller region, where no ``clk_histogram`` leaf runs.
     - moderate
     - Spare flops take their region's clock (``spare_clocks``):
       ``clk_histogram`` in histogram and readout clusters, ``clk_canceller``
       in canceller and gain clusters.
     - ``make spare-check`` lists each spare flop's clock net
   * - B13
     - Spare flops join the clock groups as sinks, and a band cluster placed
       among the broadcast repeaters between a tap and the split point can
       stand about 400 um from the nearest band register. At the top each
       group is levelled to its latest leaf, and in the chain a
       ``clk_histogram`` group more than 0.065 ns early gets a
       ``sg13g2_buf_4``. One remote spare leaf can therefore delay and pad a whole
       group, against a skew margin of 0.131 ns (0.469 ns measured, 0.6 ns
       allowed).
     - minor
     - In the chain spare flops are ordinary sinks. At the top they leave the
       tree and get leaf buffers of their own once it is built and balanced,
       because the tree builder had hung lone ones on upper nets up to 690 um
       away. Their arrivals count in the skew.
     - the trunk report and ``clk_smp`` skew over the top and all four chains
       (``make trunk-report``)
   * - B14
     - The plan lets a used spare flop stay off the chains "at the cost of one
       flop of coverage". The flop is then neither controllable nor
       observable, so the cones that it feeds and samples lose coverage, and
       the design is no longer full scan. Where it is stitched, it must join
       the chain of its own clock pin (2k, 2k+1, 8 or 9), its ``SCE`` moves
       from the tie to ``scan_en``, and a shift path between leaf groups may
       need a hold buffer, which takes the cluster's only ``buf_2``. No check
       finds a used spare that is on no chain.
     - moderate
     - The plan requires a used spare flop to be stitched into its clock's
       chain in the same change. The scan shift check leaves out only spare
       flops whose ``SCE`` is still tied.
     - ``make scan-shift`` on the final netlists
   * - B15
     - Nothing shows that a fix with the spares changes only Metal1 to Metal4
       and Via1 to Via3. The ECO machinery at hand, the layout ECO of release
       1.1, placed new cells and ran repair. Any legalization, resizing,
       buffering or filler change alters the base layers and turns the fix
       into a full mask set. No trial fix has been routed, filled and run
       through DRC, LVS and equivalence with the spares in place.
     - serious
     - Not done here. A metal-only change with the spares is not part of this
       base.
     - open (README)
   * - B16
     - "Outside every compared cone" holds only while no spare is used. After
       a fix the final netlist no longer matches the synthesized netlist, and
       the used spare flop keeps its spare instance name, so register matching
       against a patched RTL copy finds an unmatched register on each side.
       The plan does not say what equivalence and LVS compare after a fix.
     - moderate
     - The plan says a spare fix follows release 1.1's ECO rule: patched RTL
       copy, equivalence against it, alias list for used spares.
     - the plan; no trial fix
   * - B17
     - "Fill cells hold supply rails only" does not hold for the kit's filler
       list, which contains ``sg13g2_decap_4`` and ``sg13g2_decap_8``. Their
       Metal1 supply shapes cover most of the cell height, so Metal1 is closed
       over them. Where the GDS carries density fill on Metal1 to Metal4, the
       fill stands in the free tracks that a fix needs and must be removed
       and redone in the changed windows, with the density rules checked
       again.
     - minor
     - The plan names the filler cells (``sg13g2_fill_1``, ``sg13g2_fill_2``,
       no decap) and says the GDS has no metal density fill.
     - the plan
   * - B18
     - The RTL of 1.2 equals release 1.1's patched RTL line for line, with no
       difference in ``rtl/``. ``afton_gain_decision`` therefore still holds
       ``step_down_free`` and ``step_up_free`` under ``keep``, with a comment
       that they exist so that "the layout ECO reuses the released logic". In
       1.2 the freeze is built from the RTL, so the comment is wrong and the
       ``keep`` serves no purpose.
     - minor
     - Kept, so that ``rtl/`` equals the RTL that release 1.1 signed off. The
       ``keep`` attributes now only name the two nets.
     - sign-off ``equiv`` and the bench of release 1.2
   * - B19
     - The verification plan's table has no run for the gain freeze, although
       the freeze is now part of the RTL and the interface gives its outcome
       at edges 0, 1 and 2 after a ``FREEZE`` write. A mutant of the freeze
       term in the code register has no listed run that owns it.
     - minor
     - ``+test=freeze`` added to the verification plan's table.
     - the plan
   * - B20
     - The gain-freeze ECO is still in the tree. Applied to a copy of the 1.2
       tree, its patch finds every RTL hunk already applied and leaves
       rejects in eight files, and ``patch.sh`` refuses any build whose GDS is
       not release 1.0. If ``make signoff`` still builds the ECO, a clean 1.2
       run stops there.
     - minor
     - The ECO left main's ``make signoff`` and CI.
       ``eco/gain_freeze/README.rst`` says it builds only at release 1.1's
       commit.
     - the clean-checkout ``make signoff`` of release 1.2

Metal revision review (release 1.3)
-----------------------------------

Release 1.3 is a metal-only revision of the 1.2 layout with the spares
(``runs/metal_1_3.rst``). It answers these findings of the base review:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Case
     - What the change did
     - Covered by
   * - B3
     - ``ID[15:12]`` is ``REVISION``, 1 in release 1.3, made by four spare
       MUX2 on the read path with the revision on their ``A1`` ties (bit 12
       on a band register's reset tie-high). The next value moves two tie
       connections (``runs/metal_1_3.rst``).
     - the top bench's ``apb`` run reads 0x41471102; sign-off ``equiv`` of
       the top against the 1.3 RTL
   * - B8
     - Each new or rerouted net's routed length against its Manhattan reach
       (half-perimeter of its pins) is listed per level in the mapping. The
       ratio is 0.96 to 1.46 over the 46 routed nets of both levels, so no
       new net had to detour around an SRAM.
     - ``build/<level>/mapping.txt`` (``mapping`` stage)
   * - B9
     - Every used spare output was reached. Two of the twelve were covered on
       Metal2 by a neighbour's wire (the chain's ``readout_06`` MUX2 ``X``
       under ``older_count[13]`` of bank 0, the top's ``readback_00`` MUX2
       ``X`` under ``hist_address[6]`` of band 0), and each neighbour was
       routed again with the change.
     - the route stage's rounds and all-nets check; sign-off routing of both
       levels
   * - B10
     - All 25 freed tie inputs (16 in the chain, 9 at the top) were inner
       nodes of their tie nets. Every tie net that lost a load was routed
       again to the inputs that stay tied, and one chain tie cell is left with
       no load. The plan now says so.
     - ``make spare-check`` (an unused spare that lost its tie fails);
       sign-off routing and ``equiv``
   * - B15
     - Both levels were changed on Metal1 to Metal5 and Via1 to Via4 alone,
       with the same cells in the same places, and signed off.
     - sign-off ``frozen`` and ``goals`` (no cell added, removed, resized or
       moved), ``make mask-list``, ``make abstract-equal``, ``make
       base-equal``
   * - B16
     - Equivalence compares the 1.3 netlist with a synthesis of the 1.3 RTL.
       The used spares are ordinary cells to it, and no spare flop is used,
       so no alias list is needed.
     - sign-off ``equiv`` of both levels
   * - B1
     - Still open: no spare can carry a new bit across the chain's edge.
     - open (README)

The change plan with its spare mapping was then reviewed from the
requirements, ``doc/interface.rst``, the Spare cells section of
``doc/plan.rst``, the draft of ``runs/metal_1_3.rst`` and the two patch
files, without the RTL, the layout or the flow. 21 findings came out (M1 to
M21), two of them cases that were worked through and hold (M6, M9). The Fix
column says what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Chain 1 runs with a held exponent of 6 after ``CHAIN_CONFIG1`` was
       rewritten to 8. Chain 2 is started so that the restart sample reaches
       chain 1 right after the 64th sample of one of its windows. In the
       numbering of Chain pin timing the last sample is captured at edge 1,
       the restart at edge 2, and the register loads 8 at edge 3, while
       ``power`` for that window leaves its register at edge 4. As the
       interface is written ("the power window uses the exponent held in the
       register") the result is ``sum >> 8``, four times too low (sixteen
       times between 6 and 10). If the window end is compared with ``2^n``
       after edge 3, the window gives no result at all. The gain decision
       then acts on a wrong or missing result at a common window end. On
       average one start in ``2^n`` lands there. Under the 1.2 rule the
       exponent could not differ at a restart, so the case is new.
     - serious
     - None needed in the design: afton_power registers the result's exponent
       at the edge that counts the window's last sample, and the held
       register loads at that edge at the earliest, so the result uses
       the old exponent. Chain pin timing now says so, and that a
       restart on what would have been a window's last sample drops that
       window.
     - the chain bench's window run, restarts 0 to 3 edges after a window's
       last sample at exponents 6 to 8 and 8 to 6, each checking
       power_strobe, the old window's value and the new window's length;
       an RTL copy that shifts by the new exponent fails it
   * - M2
     - Register fields says the window exponent "changes only at the start of
       a chain or while the chain is stopped". Window exponent hold says that
       while the chain is idle its register gets no edge and keeps its value
       whatever is written. A testbench written from the first sentence
       expects an idle chain to follow a write, and one written from the
       second does not. The table row "after edge ``G+3`` of the next start"
       also reads as if a write made after a start waited for that same
       start.
     - minor
     - Register fields reworded; the table is keyed by the RUN bit at the
       write.
     - read; the top bench's agc run and the chain bench's window run
   * - M3
     - All four chains run through a long ranging session. Firmware writes 8
       to the exponent of ``CHAIN_CONFIG0`` and reads back 8, while chain 0
       keeps 10 until some chain starts, which may not happen before the
       session ends. No register shows the exponent in use, so firmware that
       checks a write by reading it back believes the window has changed.
     - minor
     - None in the design (a read-back needs a new chain pin, B1). The
       interface says that read-back shows the written value only and
       gives the sequence that applies a new exponent to a running
       chain.
     - read
   * - M4
     - Window exponent hold says every chain holds 10 after a ``rst_smp_n``
       reset. That is true only if the band register that carries the field
       resets to 10, or has no reset, and has passed 10 to the chain's pins
       by the last edge that the gate passes. If it resets to 0 and leaves
       reset with the sequencers, the last gated edge captures 0. No port
       shows the idle value, so the sentence cannot be verified, and a bench
       that peeks at the register checks something that the interface need
       not promise.
     - minor
     - The value 10 was dropped. The interface says that the idle value is
       never used and that a first start without a write uses the reset
       value.
     - the top bench's reset_smp run: one 1,024-sample window per chain at the
       first start after a reset with no write, although the chains held
       7 before
   * - M5
     - A scan shift ends and the functional mode resumes without a
       ``rst_smp_n`` reset. The gate enable registers, the run pipeline and
       ``window_log2_pin`` hold shifted data, so a chain can run with its gate
       open, ``run_edge[2]`` at 1 and an exponent that no write set. "The next
       start loads it again" does not help, because that chain never starts.
     - minor
     - The interface requires both resets at their minimum lengths after scan
       shift and before functional use.
     - read; not simulated, since the scan shift run is not followed by a start
   * - M6
     - Worked through: a chain stopped and started again with a write in
       between, a write during the drain, a histogram clear or readout while
       the chain is idle, the first start after a reset, and a write 21 edges
       before or after a start. The run pipeline is empty at every start, so
       the register loads at every edge from ``G+1`` to ``G+6``, and it loads
       through the drain up to ``W+11``. The histogram gate does not clock
       it. Through APB a write is accepted at least 26 edges before a restart
       or 16 edges after it, so no write meets a restart at the chain's pins.
     - minor
     - None needed.
     - the top bench's agc and gating runs and the chain bench's window run
       (release 1.3 bench and mutants, both levels)
   * - M7
     - The change plan loads on ``~run_edge[2]``, while Chain pin timing loads
       when the sample captured two edges earlier came with ``run`` low. If
       ``run_edge[0]`` is the pin register, ``run_edge[2]`` holds the sample
       captured three edges earlier, so a starting chain also loads at
       ``G+7`` and holds from ``G+8``, not from ``G+7`` as the interface
       states. Through APB the pins never change near ``G+7``, so the top
       bench cannot see this, and equivalence compares the netlist with the
       RTL, not with the interface.
     - minor
     - None needed: run_edge[1] is the pin register, so run_edge[2] holds the
       sample captured two edges earlier, as the interface says; the
       last load at a start is at G+6 and the register holds from G+7.
       The interface gives that edge.
     - the chain bench's window run (start from idle with the pins changed at
       edges 1 to 3, gaps of 1 and 3); an RTL copy with run_edge[3]
       fails it
   * - M8
     - The four MUX2 are selected by ``_02786_`` from ``_22176_``
       (``sg13g2_nor4_2``), "high when the access address decodes ``ID``". An
       exact decode of 0x000 needs ``apb_paddr[12:2]`` all zero, and a NOR4
       has four terms. If the decode leaves out bit 12 or bits 11:10, a read
       of ``HIST_BIN<k>[0]`` (0x1000 + 0x400k) returns 1 in bit 12 and 0 in
       bits 15:13 whatever the count. If it leaves out the bits above the
       register file, a read of an unlisted address such as 0x080 or 0x800
       returns 0x1000 where the interface requires zero. The change plan
       names the cell but not the address bits behind it.
     - moderate
     - None needed. The top's equivalence compares every read-back bit of the
       1.3 netlist with the 1.3 RTL over all addresses, so a partial
       decode would fail it; _22176_ is the netlist's full decode of
       access_address[12:2] equal to zero (the ID address).
     - sign-off equiv of afton_agc on the 1.3 database; the apb run reads ID
       and the unlisted addresses
   * - M9
     - Worked through: an ``ID`` read in the first access that completes after
       ``rst_smp_n``, after ``presetn`` and after a scan shift. The revision
       bits come from tie cells through combinational MUX2 into the read data
       register, whose ``D`` pin alone changed, so neither a reset nor the
       shift can alter them, and the read returns 0x41471102 with two
       harmonics. An ``ID`` read that meets a ``clk_smp`` reset must still
       return zero with ``apb_pslverr``, which depends only on where the
       error forces zero, and the change does not move that.
     - minor
     - None needed.
     - the apb and reset_smp runs of the top bench
   * - M10
     - ``ID[11:8]`` is a "constant" with no meaning given, and ``REVISION`` is
       the "metal revision of the layout". A full-mask release with
       ``REVISION`` 0 reads like release 1.2 unless bits 11:8 change, and the
       interface gives no rule for them. Gain freeze still tells software to
       find release 1.1 or later by writing ``FREEZE``, and nothing tells it
       that ``REVISION`` 1 also means the held exponent, which changes what a
       write while running does.
     - minor
     - ID[11:8] is the base layout version and REVISION counts metal revisions
       of it; a table gives each release's ID[15:8].
     - read; the top bench's apb run reads ID
   * - M11
     - The change frees 16 tied inputs in the chain (``A`` of the inverter,
       ``A`` and ``B`` of the NAND2, ``S``, ``A0`` and ``A1`` of four MUX2,
       ``A`` of the buffer) and 9 at the top (``S`` and ``A0`` of four MUX2 and
       bit 12's ``A1``), from tie nets of up to eight loads routed as trees.
       Where a freed input is an inner node of its tree, the cut leaves the
       inputs behind it floating, and a floating input of an unused spare
       draws crossbar current and can oscillate. The section Freed tie inputs
       of the change plan is empty, so nothing says which inputs were inner
       nodes or how the others were rewired.
     - moderate
     - Every freed input was an inner node of its tie net, and every tie net
       that lost a load is among the changed nets, so its remaining
       inputs are routed again from the tie (runs/metal_1_3.rst, Freed
       tie inputs). One tie cell is left with no load.
     - sign-off routing (no open) and equiv of both levels, make spare-check
       (an unused spare that lost its tie fails)
   * - M12
     - The change gives nets to 12 spare outputs that had none (inverter
       ``Y``, NAND2 ``Y``, four MUX2 ``X`` and the buffer's ``X`` in the chain,
       four MUX2 ``X`` and the tie-high ``L_HI`` at the top). Their pin access
       was never checked (B9 is open). With every other wire held, a pin
       covered by a tie wire, a neighbour's route or a via stack under a
       Metal5 strap cannot be reached, and the router leaves an open or takes
       a long detour.
     - minor
     - The route stage releases a held net that blocks a new net and routes it
       again with the change. Two spare outputs were covered by a
       neighbour's Metal2 wire (chain readout_06 mux2_1_0 X, top
       readback_00 mux2_1_2 X), and both neighbours were routed again
       (B9).
     - the route stage's all-nets check and sign-off routing of both levels
   * - M13
     - No spare is a diode and a metal-only change cannot add one. The new
       nets are long for single gate loads: MUX2 ``X`` to ``D`` 101.0 to
       126.1 um, ``Q`` to ``A0`` up to 130.7 um, ``window_load`` up to
       104.1 um from the NAND2, and 151 um from bit 12's MUX2 to
       ``wire5346``. A violation on one of them can only be fixed by a jump
       to a higher layer near the gate, and only up to Metal5, which the
       chain also uses for its grid.
     - minor
     - Nets that reach further than 100 um are routed on Metal4 and Metal5 with
       only their pin stacks below, and the stage fails if the router's
       antenna check finds a violation; no diode is added (the frozen
       check counts cells).
     - sign-off antenna and make antenna (the kit's rules layer by layer) on
       both levels
   * - M14
     - The change plan routes the changed nets with every other wire held and
       splices them into the patched database, but names no check that the
       written GDS differs from release 1.2 only on Metal1 to Metal5 and Via1
       to Via4 (B15 is still open). A legalization step, a repair pass, a
       filler swap or a changed abstract while the views are written again
       alters a base layer or the chain's outline and pins, and the release
       then needs a full mask set. The top's GDS holds the chain four times,
       so every copy must change in the same way.
     - serious
     - Done: make mask-list compares each level's GDS with the base's layer by
       layer and fails outside Metal1 to Metal5 and Via1 to Via4; frozen
       keeps base_layers, placement, pins, pin order and outline;
       abstract-equal compares the chain's abstract with the base's;
       base-equal shows the base equal to release 1.2.
     - make mask-list, sign-off frozen and goals, make abstract-equal and base-
       equal, with their self-tests
   * - M15
     - The mapping gives a load count only for bit 3's register, which the
       first trial took to nine. Six other nets gain a load:
       ``restart_pin`` (the inverter), ``run_edge[2]`` (NAND2 ``B``),
       ``u_power.window_log2[0]`` to ``[2]`` (MUX2 ``A0``) and ``_02786_``,
       which gains four MUX2 ``S`` pins at the top. ``run_edge[2]`` is a
       control bit of the run pipeline and may already be a buffered net at
       eight loads.
     - moderate
     - The fan-out limit of eight is checked by sign-off on every net. Only bit
       3's register was at eight, and a spare buffer took its new load.
     - sign-off electrical (fan-out) of both levels on 1.3
   * - M16
     - ``window_load`` is driven by a ``sg13g2_nand2_1`` and reaches four MUX2
       ``S`` pins in three clusters, up to 104.1 um away, the longest new net
       of the change. At the top, repair had put the repeater ``wire5347`` on
       bit 12's read data, and a ``mux2_1`` now drives the 151 um to
       ``wire5346`` in its place. Both nets are driven by the weakest cells of
       the mix, and the change plan gives neither their slew nor their load.
     - minor
     - None needed: the slew and capacitance checks pass at every corner with
       the nets as routed.
     - sign-off electrical and make clock-slew on both levels
   * - M17
     - The ``Q`` to MUX2 ``A0`` to ``D`` loops close on one clock pin, so
       clock-to-``Q`` and the MUX2 alone meet their hold. The shortest new path
       between two registers runs from ``restart_pin_reg`` through the
       inverter, or from ``run_edge[2]_reg`` directly, through the NAND2 and
       the MUX2 ``S`` to ``X`` arc to four ``D`` pins. That is two or three
       cells between flops that can sit on different leaf groups, against
       50 ps of hold uncertainty at the fast corner. For setup, the
       ``window_log2`` pins now pass a MUX2 and 101 to 126 um more wire before
       their register, so the chain's input timing at those pins changes and
       the top's paths into them need the 1.3 chain views.
     - minor
     - Hold and setup are timed at every mode and corner on the 1.3 databases,
       the top with the chain's 1.3 views.
     - sign-off slack of both levels and make flat-timing
   * - M18
     - Bit 2's ``SCD`` moves from bit 3's ``Q`` to the spare buffer.
       Equivalence compares with ``scan_en`` off, so a wrong scan connection
       (``SCD`` of bit 2 left on the old net, or the buffer's input on the
       wrong ``Q``) passes it, and only a shift through the chain shows it.
       The chain's order and length do not change.
     - minor
     - None needed in the design.
     - make scan-shift on the 1.3 netlists
   * - M19
     - The plan says that the spares' outputs drive nothing, so no compared
       output depends on them. In 1.3 eight MUX2, an inverter, a NAND2, a
       buffer and a tie-high drive compared logic. A setup that removes,
       black-boxes or excuses cells named ``spare_*`` drops the used ones from
       the comparison. No spare flop is used, so the alias list is empty, and
       a check that reads an empty list as a missing one stops.
     - minor
     - The plan now says that a used spare is an ordinary cell for equivalence
       and LVS, and that release 1.3 uses no spare flop, so no alias
       list is needed.
     - sign-off equiv and lvs of both levels on 1.3
   * - M20
     - After 1.3 ``spare_readout_06`` has no MUX2 and one inverter and one
       NAND2 left, ``spare_canceller_00`` and ``spare_canceller_04`` have no
       MUX2, and ``spare_canceller_04`` has lost its only ``buf_2``, the one
       that a stitched spare flop needs for a shift hold buffer (B14). At the
       top the read-back cluster keeps four of its eight MUX2, so the
       eight-bit read-back change planned under B2 no longer fits, and its
       tie-high, kept for a spare flop's ``RESET_B`` (B11), now drives
       ``REVISION``. ``make spare-check`` measures reach to the nearest NAND2
       and flop, and if it finds spares by name it still counts
       ``spare_readout_06_nand2_1_0`` as free.
     - moderate
     - make spare-check counts used spares apart and measures size and reach
       over the unused ones only; the plan lists the spares that release
       1.3 used. The read-back cluster's tie-high stays free: the 1 of
       ``REVISION`` now comes from a band register's reset tie-high net.
     - make spare-check on the 1.3 databases
   * - M21
     - The change plan refers to details under Flow, but it has no Flow
       section, and its Freed tie inputs section is empty. The top table
       gives no distance from bit 13's MUX2 to ``wire5363`` or from
       ``wire5366`` to bit 15's MUX2. There are no sign-off results, no
       before-and-after figures and no note of what was not run.
     - minor
     - The record is complete (runs/metal_1_3.rst).
     - read


Base layout 2 review (release 1.4)
----------------------------------

Release 1.4 spaces the back-to-back histogram banks and numbers the new base
in ``ID`` (``runs/base_1_4.rst``). The plan with a gap of 0.84 um was
reviewed as the earlier plans were. The review placed two kit banks 0.84 um
apart from the kit's GDS and ran both kit decks flat on the seam: no marker,
and NW.b and M2.b with the banks abutted. It found no fault in the
Metal5 straps over the SRAM supply pins, the halos and keep-outs, the pin
tracks or the floorplan check. The gap became 2.10 um afterwards, for
sign-off's NW.b1 (trial L2), and that change was not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The interface said that each ``REVISION`` bit is taken from a tie
       connection. In a layout synthesized from this RTL the constant bits of
       ``ID`` are folded into the read-back logic, so no cell or net carries
       them, and a revision to 0x41471202 needs new gates on bit 12's path,
       as release 1.3 did with spare MUX2.
     - moderate
     - The interface now says that a metal revision of base layout 2 changes
       ``REVISION`` with spare read-back MUX2. No tie cells were added to
       the RTL; the README lists this as open.
     - read; the bench's ``apb`` run reads 0x41470202
   * - N2
     - "Releases 1.0 to 1.3 are on base layout 1" is false: releases 1.0,
       1.1 and 1.2 are three full-mask layouts, all reading 1 in
       ``ID[11:8]``.
     - minor
     - The interface says that the numbering starts with release 1.3, whose
       base is release 1.2's layout, and that 1.0 to 1.2 all read 1.
     - read
   * - N3
     - The plan's column figures (740 um of column, 48, 96 and 48 um of
       channels, 570 um of logic) left out the gaps and did not match the
       build (835.38 um of core, 71.82, 141.02 and 72.98 um of channels at
       0.84 um, 664 um of logic).
     - minor
     - The plan gives the built figures, now for the 2.10 um gap (71.82,
       139.76 and 71.72 um).
     - the floorplan stage's log
   * - N4
     - The README still gave ``ID`` as 0x41471102 and ``make signoff`` as the
       metal revision build, ``doc/integration.rst`` promised tie-only
       revisions of this base, and ``signoff/pending`` cited a record that
       did not exist.
     - minor
     - The README, the integration notes and the record of release 1.4 are
       written for the new base.
     - read

Results
-------

Every testbench run named in the tables passed at commit ``f0f745c``, at both
levels (``signoff run ... --only bench`` inside the whole runs of
``runs/first_signoff.rst``), again at ``b4ddd55`` inside the whole runs of
``runs/second_pass.rst``, and in the whole runs of the clean-checkout
``make signoff`` of ``98f2615`` (``runs/closing.rst``), which pass at both
levels. The flow rows below are from that build, with earlier figures where
they differ.

- R5: the busiest band cut holds 411 nets on the final top, 59.3% of the
  Metal3 and Metal5 tracks (``make utilization``); it held 451 (65.1%) and
  439 (63.3%) on the earlier outline.
- R9: the chain's SRAM clock pins stand level with their registers again, as
  the block's ``clk_smp`` skew counts them, and their write data's hold at
  slow is met by the ECO stage from the routed wires' extraction (27 hold
  buffers; -0.004 ns in sign-off before it). No histogram or table read path
  misses setup.
- R10: the chain's tree levels the ``clk_histogram`` register groups, with
  each levelling buffer placed among its loads, and the top delays each
  chain's shallower clock pin to the other pin's figure. The total
  ``clk_smp`` skew over the top and all four chains is 0.469 ns at slow and
  0.300 ns at fast (``make trunk-report``), from 1.102 ns on the third top
  build, 0.660 ns on the first closure build and 0.557 ns before the chain's
  timing views stopped counting the port driver (``runs/closing.rst``).
- R11: the chain's utilization is 63.2% of the core less the SRAMs after
  routing (``make utilization``), from 52.13% at the floorplan.
- R12: hold into the table pins passes. The top's worst func hold is there,
  +0.045 ns at fast at a table's ``A_DIN[11]``.
- R13: the top routed with no overflow at the side gaps and no violation.
- F1 to F16: the grid stage met every chain strap pin (224 joins), the top's
  DRC (main rules), LVS and IR checks pass, and both outline goals are met
  (4.977 to 1, 5,299,549 um2). F11 stays open as an integration assumption.
- G1 to G22: the patched bench's runs, ``freeze`` among them, passed in the
  ECO's sign-off of the clean-checkout ``make signoff`` of ``e2d4e7e``
  (``runs/eco_gain_freeze.rst``), as did ``equiv``, ``frozen``, ``goals``,
  the shift-mode slack, ``make eco-freeze-off`` and its self-test, and the
  own checks on the patched top. G15 was not tested in release 1.1. The
  patched top's ``eco-flat-timing``, ``eco-trunk-report`` and
  ``eco-clock-slew`` had read release 1.0's top in that run; run again on the
  patched top they pass (``runs/eco_gain_freeze.rst``).
- G15 and B1 to B20 (release 1.2): ``+test=freeze`` with the G15 case passes
  in both levels' bench checks of the 1.2 build, at the default phase and at
  every ``pclk`` phase tried in a bench run of its own; ``make spare-check``
  passes on both levels and lists the read-back cluster, the band's AND2
  and OR2, the west end's two flops and the tie-highs (B2, B4, B5, B11);
  the spare flops' clock nets follow their regions (B12); the scan shift
  check passes with the 201 spare flops left out (B14); the trunk report's
  ``clk_smp`` skew with the spare flops is 0.480 ns in the release build
  (0.512 ns in the first candidate, ``4c1a88f``) (B13). B1, B3, B8, B9, B10
  and B15 are not done and stay open in the README.
- B3, B8, B9, B10, B15, B16 and M1 to M21 (release 1.3): the runs named in
  the release 1.3 table passed in the clean-checkout build of the release,
  ``b81a2a2``, all 25 steps in one run (``runs/metal_1_3.rst``): both
  levels' sign-off with ``frozen``, ``goals`` and ``equiv``, ``make
  mask-list``, ``make spare-check``, ``make abstract-equal``, ``make
  base-equal`` and the own checks on the 1.3 layouts, and the benches with the ``window`` and ``reset_smp`` cases. B1
  stays open in the README, and so does M5, which no simulation covers.
