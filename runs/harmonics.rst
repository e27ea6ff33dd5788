First synthesis count and the choice of HARMONICS
=================================================

We synthesized both levels with the project's own script (``make synth-chain
synth-agc``, ``flow/synth.tcl``) at each accepted value of ``HARMONICS``, from
commit 400dd7f with only the package changed, and counted cells from
``synth_stat.txt``. The counts leave out buffers, tie cells, SRAM macros and, at
the top, the four chain instances.

=========  ===========  =========  ==================  ==================
HARMONICS  chain cells  top cells  total (4 chains)    from 94,000
=========  ===========  =========  ==================  ==================
1          15,306       8,534      69,758              -24,242
2          23,327       13,950     107,258             +13,258
3          31,550       19,373     145,573             +51,573
=========  ===========  =========  ==================  ==================

Each harmonic adds about 8,100 cells to a chain (the complex multipliers of
four lanes, the correlation, the weight accumulators and the reference capture
and local copies) and about 5,400 to the top (one table's capture and staging
registers and four rotators).

We keep ``HARMONICS = 2``, the nearest to the planned 94,000 cells. The chain
comes out 17% above the requirements' estimate of 20,000 cells, mostly because
SG13G2 has no full-adder cell, so every carry-save stage is built from XOR and
AND-OR gates. Sign-off's size check allows 1.5 times the planned cells of the
locked limits (20,000 for the chain, 14,000 for the top), that is 30,000 and
21,000 synthesised cells; the release 1.3 figures against these bars are in
``runs/metal_1_3.rst``.

The runs for 1 and 3 were made in scratch copies of the checkout and their
netlists were not kept.
