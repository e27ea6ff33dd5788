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

Every one of them is a net whose Metal4 (and Metal2 and Metal3) reaches its
driver only through a Metal5 jumper, so during the Metal4 etch the gate has
all that metal and no diode. Sign-off's deck passes them because the driver
joins on Metal5. Two causes kept the flow's own check (OpenROAD's
``check_antennas``) from seeing them:

- ``write_abstract_lef`` gives the partition's pins no antenna figures, so at
  the top a chain input pin has no gate behind it and the wire brought to it
  is never checked. The top's long Metal4 runs from the band to the chain's
  pins (up to 34.5 um2 of Metal4 on a 0.109 um2 gate) were never repaired.
- The checker reads a block pin's ``ANTENNAGATEAREA`` but neither its
  ``ANTENNAPARTIALMETALAREA`` nor an ``ANTENNAMAXAREACAR``. Tried on the 1.2
  top's routed DEF with a chain abstract that had the figures: with the gate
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
- After detailed routing, a level that sets ``route_antenna_margin`` (the top,
  10%) gives an ``sg13g2_antennanp`` to every gate whose cumulative ratio in
  the checker's report stands within that margin of its limit, placed at the
  gate's pin and legalized with every other cell locked, and routes again
  (``flow/route.tcl``). ``repair_antennas -ratio_margin`` could not serve
  there: on the trial build below it found nothing to repair while the table
  data net stood at a cumulative 198.18 against 200 in the checker.
- ``make antenna`` (``checks/antenna.py``) derives the stricter deck from the
  kit's own at run time (three text changes, each of which must match once)
  and runs it on the top's and the chain's final GDS; any marker fails it.
  ``make antenna-selftest`` runs it on two generated layouts
  (``tests/cases/antenna_cases.py``): a gate with 40 um2 of Metal1 whose
  diode joins only through Metal2, which the kit's deck passes (no marker,
  run by hand) and the check fails at 298.9, and the same gate with the diode
  on Metal1, which passes. A missing layout, a deck without the text to change
  and a run that times out fail too.

Results
-------

RESULTS
