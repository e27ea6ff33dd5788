Gain freeze ECO (release 1.1)
=============================

The gain freeze (``AGC_HOLDOFF.FREEZE``, ``doc/interface.rst``) went into the
released top's routed database as an all-layer ECO, by the scripts in
``eco/gain_freeze/`` (plan and method in ``eco/gain_freeze/README.rst``). The
trials below ran on the clean-checkout build of release 1.0
(``runs/closing.rst``), whose GDS hashes ``eco/gain_freeze/released.sha256``
holds, at ``THREADS=6``. The figures of release 1.1 come from the
clean-checkout ``make signoff`` at the end of this record.

Trials
------

Each trial ran the ECO from the released database to GDS and then the ECO's
sign-off configuration (``eco/gain_freeze/afton_agc.toml``), in full or in
part.

====  ==============================================  ==========================================================
Run   Change                                          Sign-off outcome
====  ==============================================  ==========================================================
T1    cones cut at nets of equal random values, 221   ``equiv`` and ``gatesim`` FAIL: ``FREEZE`` could not be
      cells; the flow's own ECO stage after routing   cleared (a cut net differed on one rare address), and the
                                                      unnamed registers paired by name only. Setup -0.773 ns:
                                                      the patch read a hold delay cell's output (0.9 ns)
T2    every cut proved by SAT; delay cells last       ``equiv`` PASS. ``frozen`` FAIL: the flow's ECO stage
      resort; ``rename.py`` for unnamed registers     resized and moved released cells (``_15913_`` among 5).
                                                      Setup -0.216 ns, ``power[1]`` to ``holdoff_count[3]``
T3    decision without the freeze kept as nets        ``equiv`` and ``frozen`` PASS; setup -0.128 ns from
      (166 cells); own post-route repair              ``access_address[12]_reg`` to ``table_data_low[9]_reg``
                                                      (released path, +0.306 ns in 1.0)
T4    isolation buffers on critical released nets     setup -0.098 ns on the same path; goals missed (217 added,
                                                      769 rerouted against 202 and 500)
T5    released nets under 0.8 ns not reused, rare     every check PASS but ``record``: setup +0.110 ns against
      nets allowed (146 cells); repair on             +0.300 ns recorded (within 0.147 ns). Utilization FAIL:
      extraction scaled as sign-off's                 416 nets at the band cut at 2,118.4 um (60.0%)
T6    repair aims at 0.25 ns in that view             ``record`` FAIL: +0.144 ns on ``power[1]`` to
                                                      ``holdoff_count[0]`` (two new gates drove 45 fF each)
T7    registers a new cell feeds pull four times;     ``record`` FAIL: +0.147 ns on the released
      no isolation buffer at a register's output      ``access_address[12]_reg`` path; utilization 412 nets
T8    registers pull four times in both directions    see below
====  ==============================================  ==========================================================

T1 showed that equal values on 4,096 random vectors are no proof: one cut net
matched the patched function everywhere except where the address decodes
``AGC_HOLDOFF``, which few vectors hit, and the flop loaded its write data
late. Every cut is now proved by a SAT solver over the registers, ports and
macro outputs, and so is every register input that ``cones.py`` finds
unchanged.

From T3 on, the misses were released paths slowed by the patch's new loads.
The released address decode runs on weak gates (``sg13g2_nor3_1``), where
10 fF more cost 0.18 ns. T5 stopped reusing released nets on paths under
0.8 ns of setup slack, which left the decode alone, and let rare nets that
the proof confirms be reused, which took the write enable of ``AGC_HOLDOFF``
as it is (the freeze flop's input is 4 gates). T5 also extracted the routed
patch scaled as sign-off scales it (1.12 at slow), since the nominal
extraction read the patch's long decision paths 0.40 ns better than sign-off.
