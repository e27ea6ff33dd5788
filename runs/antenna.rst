Antenna ratios across the partition's edge
==========================================

What was found
--------------

The kit's antenna deck (``libs.tech/klayout/tech/drc/rule_decks/antenna.drc``)
computes each gate's cumulative metal ratio layer by layer, but takes a net as
protected (rule Ant.e, ratio 20,000, in place of Ant.b, ratio 200) when a
diffusion of more than 0.16 um2 joins it on any layer. Sign-off runs that deck
as it is. A stricter reading counts a layer's ratio as 0 only where a
diffusion is joined through that layer and the ones below, as the charge of
each etch step sees the net. That reading was run by hand on the final GDS of
the 1.2 candidate (commit ``040abf2``, both levels byte-identical to the
clean-checkout build of ``4c1a88f``):

- ``afton_chain`` alone: no marker.
- ``afton_agc`` (the four chains in place): 58 gate shapes over the ratio
  of 200, at Metal4 and every layer above it. 54 are the two fingers of 27
  input hold buffers (``sg13g2_dlygate4sd3_1``) behind chain input pins, 23
  on ``reference``, 2 on ``gain`` and 2 on ``window_log2``, at cumulative
  ratios of 201.8 to 323.9. The other 4 are inside both reference tables,
  behind the shared data pin ``A_DIN[16]``, at 208.4.

The two nets traced (chain 1's ``reference[62]`` and the tables'
``A_DIN[16]``) reach their drivers only through a Metal5 jumper, so during
the Metal4 etch the gate has all the lower metal and no diode; the other
markers also start at Metal4. Sign-off's deck passes such a gate because the
driver joins on a higher layer. Two causes kept the flow's own check (OpenROAD's
``check_antennas``) from seeing them:

- ``write_abstract_lef`` gives the partition's pins no antenna figures, so at
  the top a chain input pin has no gate behind it and the wire brought to it
  is never checked. The top's long Metal4 runs from the band to the chain's
  pins (up to 34.5 um2 of Metal4 on a 0.109 um2 gate) were never repaired.
- The checker reads a block pin's ``ANTENNAGATEAREA`` but neither its
  ``ANTENNAPARTIALMETALAREA`` nor an ``ANTENNAMAXAREACAR``. Tried on the
  candidate top's routed DEF with a chain abstract that had the figures: with the gate
  areas alone it found 5 violations, the top's share of the metal only
  (``u_chain1/reference[62]`` at 252.7, against 315.5 in the stricter
  reading, whose difference is the chain's own 6.9 um2 of Metal4 to the pin);
  adding ``ANTENNAMAXAREACAR 67.46`` to that pin changed nothing. The kit's
  SRAM views give each data pin 1.794 um2 of Metal2 inside the macro, which
  the checker leaves out too: that is the table data net at 208.4.

The kit's 256x48 SRAM alone, read the same way, has no marker.

What was changed
----------------

- ``flow/pin_antenna.py`` gives every input pin of an abstract its partial
  metal by layer (the pin's net inside the block, from the block's DEF), the
  oxide model and the gate area of the loads (from their LEF views), as the
  kit's SRAM views do. The partition abstract that the top is built from is
  written with an effective gate area, g - m / 200, where m is the metal
  inside the block on the pin's layer and below: the checker's ratio on the
  top's metal t then passes 200 exactly when (t + m) / g does. The abstract
  handed to the chip (``views/lef/afton_agc.lef``) carries the true gate area
  and the partial metal. ``flow/handoff/check_abstract.tcl`` now fails an
  input pin without a gate area, and its self-test has one.
- The top's repair at global route keeps 20% clear of the limits
  (``antenna_margin`` in ``flow/afton_agc.tcl``, 10% before). The chain keeps
  10%.
- After detailed routing and again after the ECO's route, a level that sets
  ``route_antenna_margin`` (the top, 20%) gives an ``sg13g2_antennanp`` to
  every gate whose cumulative ratio in the checker's report stands within that
  margin of its limit, placed at the gate's pin and legalized with every other
  cell locked, and routes again (``flow/antenna_margin.tcl``, from
  ``flow/route.tcl`` and ``flow/eco.tcl``). ``repair_antennas -ratio_margin`` could not serve
  there: on the trial build below it found nothing to repair while the table
  data net stood at a cumulative 198.18 against 200 in the checker.
- ``make antenna`` (``checks/antenna.py``) derives the stricter deck from the
  kit's own at run time (three text changes, each of which must match once)
  and runs it on the top's and the chain's final GDS; any marker fails it.
  ``make antenna-selftest`` runs it on two generated layouts
  (``tests/cases/antenna_cases.py``): a gate with 40 um2 of Metal1 whose
  diode joins only through Metal2, which the kit's deck passes (no marker,
  run by hand) and the check fails at 298.9, and the same gate with the diode
  on Metal1, which passes. A missing layout, a deck without the text to
  change, a run that times out and a missing ``klayout`` fail too.

Trials
------

Each trial rebuilt the top from the stage that changed, at ``THREADS=6``, with
the chain of ``4c1a88f`` (its GDS byte-identical in every trial, since the
chain's own stages do not change with these settings). "Layer by layer" is
``make antenna`` on the trial's final GDS.

=====  ===============================================  =========================  ==========================
Trial  Change                                           Flow's repair              Layer by layer, top
=====  ===============================================  =========================  ==========================
--     ``4c1a88f``                                      80 violations at global    58 shapes, worst 323.9
                                                        route, 18 diodes; 5
                                                        violations and 11 diodes
                                                        after routing, 1 in the
                                                        ECO
A1     antenna figures in the chain abstract            115 at global route, 28    6 shapes: the tables'
       (effective gate area), top margin 20% at         diodes; 10 violations and  ``A_DIN[16]`` at 208.4,
       global route                                     17 diodes after routing    ``u_chain2/reference[28]``
                                                                                   at 206.1 (Metal5)
A2     ``repair_antennas -ratio_margin 10`` after       as A1, the margin round    as A1
       routing                                          added nothing
A3     own margin diodes after routing and after the    as A1, then 39 and 5       2 shapes:
       ECO, 10% (``flow/antenna_margin.tcl``)           margin diodes after        ``u_chain2/reference[28]``
                                                        routing, none after the    at 206.1 (Metal5)
                                                        ECO
A4     as A3 with a margin of 20%                       as A1, then 101 margin     no marker
                                                        diodes after routing,
                                                        none after the ECO
=====  ===============================================  =========================  ==========================

In A2 the checker read the tables' data net at a cumulative 198.18 against
200 on Metal4 after routing, and ``repair_antennas -ratio_margin 10`` found no
violation to repair, so the margin does not reach the cumulative ratio. A3's
own round gave that net a diode at each table pin and cleared it.

The last gate in A3 is ``u_chain2``'s input buffer on ``reference[28]``. Its
net reaches its driver (``wire6456``, ``sg13g2_buf_16``) only through a
TopMetal1 jumper, and at the Metal5 etch it holds 267 um of Metal3 and 314 um
of Metal5 on the way to the other load, ``wire4513``. The checker read that
pin's cumulative ratio on Metal5 at 177.90 (with the effective gate area),
just outside the 10% margin, while the kit's deck read layer by layer gives
206.1.
That difference of 16% is larger than the ones the margin was sized for
(up to 5% on the other nets), and its cause was not found. A4 doubled the
margin, which gave that pin a diode, and the top then had no marker. The
chain had none in any trial. A3 was the commit ``5c70bb2``; A4 changes only
``route_antenna_margin`` in ``flow/afton_agc.tcl``, and is the release.

The top's sign-off on A1's build passed every check that does not need the
chain's own run (the trial had none, so ``levels``, the chain's power and LVS
of the chain and the DRC of the chain's SRAMs, which only the chain's run
signs off, failed there).

Release build
-------------

The clean-checkout ``make signoff`` of ``8fef96d`` (``runs/base_1_2.rst``)
built A4 again, byte for byte, and ``make antenna`` passed in it: no gate over
a limit at the top or in the chain. The top holds 146 antenna diodes (30 in
``4c1a88f``): 28 from the repair at global route, 17 from the checker's own
violations after routing and 101 margin diodes. Against the first candidate
(both from ``runs/compare_figures.py`` on the two sign-off reports):

================================  ==============  ==============
Figure of the top                 ``4c1a88f``     ``8fef96d``
================================  ==============  ==============
placed cells                      22,744          22,860
cell area                         355,798 um2     356,417 um2
wire length                       2,142,516 um    2,137,472 um
vias                              163,934         165,273
setup slack, func slow            +0.265 ns       +0.235 ns
hold slack, func fast             +0.030 ns       +0.055 ns
hold slack, shift fast            +0.015 ns       +0.031 ns
``clock_skew_ns``                 0.393 ns        0.467 ns
static IR drop, VDD               0.318%          0.320%
power, typical                    287.7 mW        287.7 mW
================================  ==============  ==============

The worst setup path moved from a rotator sum to the register block's step
decode (``runs/base_1_2.rst``, Before and after). Sign-off's
``clock_skew_ns`` rose by 74 ps and ``scan_clk``'s mean arrival in shift at
slow fell by 40 ps, while the trunk report's ``clk_smp`` skew over the top
and the chains fell from 0.512 to 0.480 ns. Every sign-off check still
passes.
