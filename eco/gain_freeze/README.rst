Gain freeze ECO
===============

Release 1.1 adds ``AGC_HOLDOFF.FREEZE``, which stops the common gain decision
from stepping the VGA code during the ranging and angle-of-arrival
measurement. doc/interface.rst gives the field, its timing by edge and the
outcomes where a freeze write meets other requests. The change is made as an
all-layer ECO on the released top's routed database. The released base has
no spare cells, so a metal-only change is not possible. The released RTL,
testbench, model, constraints and flow stay as they are, and ``make
signoff`` still builds release 1.0 exactly.

From release 1.2 the gain freeze is in the RTL, and the Makefile no longer
includes ``eco.mk``. This folder is the record of release 1.1, and it builds
only at release 1.1's commit (``52a91ca``, see ``doc/release.rst``): its
patch no longer applies to the RTL of 1.2, and ``patch.sh`` accepts only the
release 1.0 layout.

In release 1.1's records, the own checks ``eco-flat-timing``,
``eco-trunk-report`` and ``eco-clock-slew`` timed the released top and not
the patched one. The parent make exports ``TIMING_TOP_NETLIST``,
``TIMING_TOP_SPEF`` and ``TIMING_TOP_ODB`` with their default paths, and in
the sub-make those override the paths derived from ``TIMING_TOP`` and
``TIMING_TOP_SIGNOFF`` that ``eco.mk`` passes. Their results, and the trunk
report handed off with 1.1, were release 1.0's. The three checks were run
again on the patched top with full paths (``runs/eco_gain_freeze.rst``).

Everything of the ECO lives here, and its results in ``build/gain_freeze``:

=======================  ==================================================
File                     Contents
=======================  ==================================================
``gain_freeze.patch``    the change to rtl/, model/, tb/ and design.json
``sources.sh``           patched copy of the sources in build/gain_freeze/src
``endpoints.txt``        the plan's register inputs whose function changes
``netlist_json.tcl``     a netlist as Yosys JSON, for cones.py
``cones.py``             the functional patch, as Tcl for the database
``rename.py``            released names for the unnamed registers
``freeze.tcl``           patch, placement, scan, repair and route
``frozen.py``            the ``[frozen]`` table (``frozen.toml``, generated)
``afton_agc.toml``       the ECO's own sign-off configuration
``eco.mk``               the make targets
=======================  ==================================================

Changed logic
-------------

The patch touches two modules. The register block gains the ``FREEZE``
flop, which the ``AGC_HOLDOFF`` write loads from bit 31 and which reads back
in bit 31. Its reset is synchronous, as for every register of the design, and
its asynchronous reset pin is tied high. The gain decision masks both step
decisions with ``freeze``, and while ``freeze`` is high the code register
takes no step, which drops a step registered in the cycle before the flop
loads. Reset and an accepted ``AGC_CODE`` write keep their priority over the
freeze. The decision without the freeze keeps nets of its own in the patched
RTL (``step_down_free``, ``step_up_free``, with a keep attribute), so that
synthesis leaves the released logic in front of them alone and the patch only
masks their outputs. The register inputs whose next-state function changes
are therefore:

===============================================  ========================================
Register                                         Why its input changes
===============================================  ========================================
``freeze_reg``                                   new
``u_register_block.register_value_decoded[31]``  ``AGC_HOLDOFF`` reads ``FREEZE``
``u_gain_decision.step_down``, ``step_up``       no step is decided while frozen
``u_gain_decision.holding``                      loaded only by a decided step
``u_gain_decision.holdoff_count[15:0]``          loaded only by a decided step
``u_gain_decision.spoiled``                      set by a decided step
``code[5:0]``                                    a registered step is dropped while frozen
===============================================  ========================================

These 28 inputs are the plan (``endpoints.txt``). ``cones.py`` compares every
input of every register, clock gate, SRAM and chain partition, and every
output port, of the patched synthesis netlist with its twin in the released
layout, first on 4,096 random vectors and then by a SAT proof, and stops
unless the inputs that differ are exactly these. Registers match by name.
Synthesis leaves twelve registers and clock gates unnamed, under other
numbers in each netlist, and ``cones.py`` pairs those by the function at
their inputs. It stops if a released register has no partner, and
``rename.py`` gives the patched netlist's unnamed registers their partners'
names from that pairing, so that sign-off pairs them too.

Method
------

1. ``sources.sh`` copies the sources and applies the patch. The flow's own
   ``flow/synth.tcl`` synthesizes the patched RTL (``synth.v``).
2. ``cones.py`` walks back from each changed input through the patched
   netlist to registers, ports and macro pins, which keep their names in the
   layout. On the way it cuts the cone at every net whose function the
   released layout already carries, found by equal random values and
   confirmed by proof, so that only the logic that is really new is copied.
   Where several released nets carry the function (a register's output and
   its buffered copies), each candidate is listed. A released net on a path
   with under 0.8 ns of setup slack in the released layout (``slack.tcl``,
   flow extraction, where the released worst path reads 0.447 ns) is not
   reused, since a new load on a weak gate there slows the released path; its
   function is rebuilt from further back. A first trial that reused the
   register block's address decode lost 0.43 ns of setup at sign-off on
   ``access_address[12]_reg`` to ``table_data_low[9]_reg``.
3. ``freeze.tcl`` runs on ``build/afton_agc/eco.odb``, the released top after
   its own ECO stage, once ``patch.sh`` has found both levels' GDS equal to
   release 1.0's (``released.sha256``):

   - the new cells are created with names of the ECO's own (``eco_freeze_*``)
     and connected, and each changed input is moved to its new cone;
   - the released cells left without loads are swept with their antenna
     diodes, walking back from the moved inputs and stopping at registers and
     macros;
   - each new cell starts at the mean of the pins that it connects to, a
     register that it feeds counting four times, each input with candidates
     takes the candidate whose driver lies nearest (a hold delay cell only as
     a last resort), and the new cells are legalized with every released cell
     locked;
   - a released net that a gate drives on a path with under 1.5 ns of setup
     slack (released extraction, read before any edit) feeds the patch's
     loads through a buffer of their own at its driver, so that the released
     path sees one small input instead of the new wires (a register's output
     keeps its new loads, since buffers there added nets across the band);
   - ``freeze_reg`` takes the layout's scan flop, a tie cell for its
     asynchronous reset pin, and the scan enable net of its neighbour
     (``holdoff[15]_reg``, a buffered copy of ``scan_en``); its clock is the
     nearest leaf with fewer than 8 sinks whose tree, traced back through
     buffers and inverters, starts at the same cell as the neighbour's (the
     ``clk_smp`` multiplexer, behind no clock gate);
   - ``freeze_reg`` is stitched into scan chain 8, the top's ``clk_smp``
     chain, right after ``holdoff[15]_reg``, so that chain grows by one flop;
   - untouched nets keep the released extraction and new nets are estimated
     from placement, electrical repair and (where the estimate misses the
     margins) timing repair run, any released cell that repair resized gets
     its master back in place, the touched nets lose their wires and are
     routed again, globally and in detail, with fill and antenna repair;
   - cells that repair added take the ``eco_freeze_`` prefix.

4. ``extract.tcl`` extracts the routed patch in a session of its own and
   writes each corner's parasitics scaled as sign-off scales them (1.12 at
   slow, 0.88 at fast), and ``repair.tcl`` mends setup to 0.25 ns, hold to
   0.05 ns and electrical misses on those wires, again giving any resized
   released cell its master back. The setup aim keeps the patched top within
   the record's tolerance (2% of the period, 0.147 ns) of release 1.0's
   +0.300 ns. The final stage and GDS writer (``flow/final.tcl``,
   ``flow/gds.py``) finish the database. The chain partitions are untouched:
   the patched top reads the same chain views and GDS.

Frozen table
------------

The ECO's sign-off compares the patched top with the released
``build/afton_agc/final.odb`` and keeps its ports, pins, pin order, outline,
placement and clock tree. Added cells do not count as placement changes.
Two kinds of change are excepted:

- ``freeze_reg``, the one new sink of the clock tree;
- the released cells that the patch swept, each by name, which the placement
  check counts as removed.

``frozen.py`` writes the table from the patch stage's list of swept cells,
and ``[[rebuilt]]`` in the configuration fails when the committed
``frozen.toml`` differs from the one that the run writes. A moved released
cell, a changed pin or port, or any other change to the clock tree is not
excepted and fails. The list of removed cells comes from the run, so it does
not by itself show that each of them was dead. Equivalence does: a removed
cell that still carried a function leaves the layout unequal to the patched
netlist. The goals below, set from the patch's size before layout, bound how
many cells the run may add and remove, and resized or moved released cells
count against goals of zero.

Goals
-----

The ECO's own goals bound what the frozen check counts. They follow from the
patch that ``cones.py`` writes before layout, 146 combinational cells and one
flop, and were set before the layout run that the record gives:

- cells added at most 222: the 146 cells, the flop and its tie, plus
  isolation and repair buffers of up to half of that (trials of larger
  patches needed 11 isolation and 20 to 50 repair buffers);
- cells removed at most 200: the swept released cones, which compute the
  released functions in front of the changed inputs (176 in the trials);
- cells resized and cells moved: none, since every released cell is locked
  and keeps its master;
- nets rerouted at most 1,000: the patch touches about 400 nets (the new
  cells' nets and the released nets whose pins change), and the detailed
  router also rips up and reroutes about as many neighbouring nets to make
  room (769 rerouted for 375 touched in a trial).

A first set of goals (202 added, 500 rerouted) came from an estimate before
any layout trial and was missed by a trial (217 added, 769 rerouted), because
it counted neither the isolation buffers nor the neighbours that the router
reroutes.

The figures are in runs/eco_gain_freeze.rst.

Checks of the ECO's own
-----------------------

- ``make eco-freeze-off`` compares the patched layout netlist with the
  released one at every register input, clock gate, macro input and output
  port, with ``freeze_reg``'s output held at 0, on random values and by
  proof. Only the scan input of the flop behind ``freeze_reg`` may differ.
  The self-test holds it at 1, which must fail at the gain decision.
- ``make eco-cones-selftest`` runs the endpoint comparison against the
  released synthesis netlist, with the plan and with a plan that leaves out
  ``u_gain_decision.spoiled``, which must be refused.
- ``make ci-model-eco`` runs the patched model's tests and compares its cases
  with the committed ones.
- The project's own layout checks (flat timing, trunk report, clock-path
  slew, scan shift, four-state, TopMetal2, utilization, windowed extra DRC)
  run on the patched top too (``make eco-<check>``). The scan shift check
  traces every chain from the netlist and flushes it, so chain 8 is one flop
  longer there.

Sign-off
--------

``afton_agc.toml`` includes the same locked limits as the released top,
with no bar changed. It reads the patched RTL as the design's Verilog, so
``rtl`` compares the layout with the changed RTL, and the patched synthesis
netlist as ``files.synth`` for ``equiv``. Synthesis leaves a few registers
unnamed, under other numbers than in the release, and ``rename.py`` gives
them their released names in that netlist (``synth_named.v``), so that
equivalence pairs every register. The bench is the patched one, with its
``freeze`` run.

``make eco`` builds and signs off the ECO, with its results in
``build/signoff/afton_agc_gain_freeze``. ``make signoff`` runs it beside the
released levels and the project's own checks on both tops. ``make
handoff-eco`` writes the release 1.1 views and compares the block LEF and
the standalone constraints with release 1.0's.
