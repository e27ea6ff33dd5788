Afton-AGC release 1.0
=====================

Release 1.0 of ``afton_agc`` is the commit tagged ``v1.0``. Its design and
flow are those of ``98f2615``, which was built from a clean checkout into an
empty build folder by ``make signoff`` at ``THREADS=6`` (``runs/closing.rst``).
The commits after it change only the records, the documents and
``runs/signoff.csv``, which that run wrote.

Sign-off
--------

Both levels were signed off twice on that build: by the whole runs of
``make signoff``, and by ``signoff run --release``, which applies the
release bars (every check runs, nothing may stand open, the figures must lie
within 2% of ``runs/signoff.csv``, and only the design's own bench counts for
mutants). At a release of over 10,000 cells sign-off leaves the kit's extra
DRC rules out by its own rule, at both levels. The chain's ``make signoff``
run read every rule, and the top's reads the main rules only (the pending row
below).

==============  ====================  ======================  ==============
Level           ``make signoff``      ``signoff --release``   Checks passed
==============  ====================  ======================  ==============
afton_chain     SIGNOFF PASS          SIGNOFF PASS            29 and 30
afton_agc       SIGNOFF PASS          SIGNOFF PASS            30 and 31
==============  ====================  ======================  ==============

The release run adds ``record`` to each level's count, which compares the
main figures with ``runs/signoff.csv``. The checks left over had nothing to
judge in both runs (``frozen``, ``rebuilt``, ``faults``, and ``levels`` at the
chain).

==================================  ======================  ======================
Figure                              afton_chain             afton_agc
==================================  ======================  ======================
setup slack, worst                  +0.259 ns (func slow)   +0.300 ns (func slow)
hold slack, worst                   +0.057 ns (fast)        +0.017 ns (shift fast)
static IR drop, VDD and VSS         0.068% and 0.078%       0.322% and 0.304%
power, typical                      61.0 mW                 284.2 mW (whole block)
die                                 1,093.60 x 842.94 um    5,135.52 x 1,031.94 um
die area                            921,839 um2             5,299,549 um2 (4.977:1)
cells after synthesis               23,445                  13,950
lines and branches covered          100% and 98.3%          99.3% and 99.0%
mutants, all and control            93.3% and 95.0%         96.7% and 95.0%
==================================  ======================  ======================

The mutant figures are the release's, by the top-level testbench alone. The
whole runs of ``make signoff`` also count the chain's own bench and give
100% at the chain. Every target of the specification, with its figure and
run, is in the README's targets table.

Own checks
----------

``make signoff`` ran every own check on the closing build after the two
sign-off runs, and every one passed, with the self-tests of the four that
read the layout (14 steps, 0 failed).

=====================  ======  ======================================================
Check                  Result  Figures
=====================  ======  ======================================================
``flat-timing``        PASS    setup +0.259 ns, hold +0.045 ns (func fast) and
                               +0.039 ns (shift fast)
``trunk-report``       PASS    ``clk_smp`` insertion 3.494 to 3.963 ns at slow and
                               1.436 to 1.736 ns at fast, skew 0.469 and 0.300 ns,
                               ``pclk`` skew 0.159 and 0.064 ns, 90.0% gated, gate
                               enables at least +4.250 ns setup and +0.817 ns hold
``clock-slew``         PASS    every clock pin within 0.5 ns at both corners and modes
``scan-shift``         PASS    all ten chains shift end to end
``four-state``         PASS    no control output unknown after reset
``topmetal2``          PASS    no TopMetal2 shape in either GDS
``utilization``        PASS    chain 63.21% after routing, busiest band cut 411 nets
                               (59.3%)
``extra-drc``          PASS    6 windows of the whole top GDS, 272 rules, no marker,
                               48 to 56 minutes a window
=====================  ======  ======================================================

Open items
----------

``signoff/pending`` holds one row, ``top_extra_rules``. The top's
``make signoff`` run reads the kit's main DRC rules only
(``decks.extra_rules = false``), because the latch-up step of the extra rules
would take three to five hours on the top's 5.1 mm rows; each chain runs
every rule in its own sign-off, and ``make extra-drc`` runs the extra rules on
the whole top GDS in six windows (no marker on the closing build). The release run leaves the extra
rules out at the top by sign-off's own rule for dies of over 10,000 cells.

Known weaknesses, none of which fails a check:

- Five mutants survive the top-level testbench: a histogram SRAM's write clock
  inverted, and four changes to the readout pipeline of ``afton_histogram``
  that alter ``hist_count`` only between readouts, where the register block
  never samples it. The chain's own bench catches the four at the chain's
  pins. At the release the figures are 96.7% and 95.0% at the top and 93.3%
  and 95.0% at the chain, against bars of 85% and 70%.
- The top's worst hold is +0.017 ns (shift, fast, ``scan_en`` to
  ``request_reg/SCE``), and +0.039 ns in the flat view. Both pass, with
  little margin.

Hand-off views
--------------

``make handoff`` on the closing build wrote every view that chip integration
reads into ``build/handoff``, and all 19 of its checks passed. The views, their
checks and the figures are listed in ``doc/integration.rst``. No view is
committed, and each is rebuilt from this commit.

Rebuilding
----------

The release was made with these commands, from the repository's root:

::

    ln -s /var/cache/<empty folder> build
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/afton_chain.toml --release -j 4 --out build/release/afton_chain
    signoff run signoff/afton_agc.toml --release -j 4 --out build/release/afton_agc
    make handoff

The build and both sign-off runs took 73 minutes on 6 threads, the own checks
69 minutes more, and the two release runs 12 minutes side by side.
