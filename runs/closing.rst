Closing runs from a clean checkout
==================================

Each closing run cloned the repository into an empty folder, linked
``build/`` to a new empty folder under ``/var/cache``, and ran
``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME``. That builds
both levels to GDS at ``THREADS=6``, runs the chain's and the top's whole
sign-off, and then every own check and its self-test.

======================  ============  ==============  ==============  =========================================
Commit                  Chain         Top             Own checks      Outcome
======================  ============  ==============  ==============  =========================================
``26376ce``             PASS          PASS            7 of 8 run,     figures equal the closure build's; stopped
                                                      all PASS        in ``extra-drc`` once ``98f2615``'s top
                                                                      passed
``3fe2cca``             PASS          FAIL (slack)    flat-timing     shift hold -0.031 ns at slow, stopped
                                                      FAIL
``98f2615``             PASS          PASS            all 8 PASS,     released; 14 steps passed in 2 h 22 min
                                                      self-tests
                                                      PASS
======================  ============  ==============  ==============  =========================================

Chain timing views
------------------

The chain's Liberty views counted the constraints' ``sg13g2_buf_4`` driving
cell into every arc from an input, the clock ports' included, because
``set_drive 0`` does not undo ``set_driving_cell`` in this OpenSTA. The view
sessions now read the constraints with ``set_driving_cell`` turned into a
no-op (``flow/port_drivers.tcl``, ``3fe2cca``). On the same routed chain the
mean register latency moved as follows, and the fast view's arcs by up to
69 ps.

===================  ========  ========  ========  ========
Latency (ns)         slow      slow      fast      fast
                     before    after     before    after
===================  ========  ========  ========  ========
``clk_canceller``    1.519     1.330     0.661     0.592
``clk_histogram``    1.653     1.624     0.747     0.737
===================  ========  ========  ========  ========

The top's tree balances the chains' pins against these figures, so the
``clk_smp`` skew over the top and all four chains fell from 0.557 to
0.469 ns at slow (``make trunk-report``).

Shift hold at the crossings
---------------------------

The first clean build with the new views failed one sign-off item:

::

    FAIL  slack        29 of 30 items passed
    hold/shift/slow_1p08V_125C  -0.031341 ns (at least 0),
      smp_reset_state_reg/Q to u_apb_slave.u_reset_state_sync.stage1_reg/D

In func the path crosses from ``clk_smp`` to ``pclk``, whose hold the
constraints leave out as asynchronous, so no repair of the flow saw it. In
shift both roots carry ``scan_clk`` and the path is timed: the ``pclk``
register's clock comes 1.0 ns after the ``clk_smp`` register's, against
0.75 ns of clock-to-output and wire. On ``26376ce`` the same path was already
the worst shift hold at slow, at +0.068 ns.

The ECO stage now times the register paths under ``scan_clk`` alone
(``scan_mode`` held at 1, port delays removed), repairs their hold with the
usual margins and reads the functional constraints again (``98f2615``). A
probe on the failing database read -0.095 ns with the flow's extraction, and
the functional slack was unchanged after the switch back. In the ECO of the
closing build:

::

    before the ECO, shift crossings, slow corner: hold WNS -0.095 ns
    before the ECO, shift crossings, fast corner: hold WNS 0.028 ns
    ECO cells: 5 added, 0 resized, 0 removed, 0 moved, 10 nets touched
    detailed route after the ECO: 0 violations
    after the ECO, flow extraction, shift crossings, slow corner: hold WNS 0.103 ns
    after the ECO, flow extraction, shift crossings, fast corner: hold WNS 0.056 ns

Before the clean run of ``98f2615``, the same commit was built on the
failing build folder, where only the chain's ECO and later stages and the
top's ECO and later stages ran again. Its top passed sign-off and flat timing,
and the clean run then gave both levels' GDS with the same SHA-256, so the
chain's rebuilt ECO changed nothing.

Release runs
------------

On the clean build of ``98f2615``, ``signoff run --release`` gave SIGNOFF
PASS at both levels (chain 30 checks passed in 6 minutes, top 31 in 12, side
by side at 4 cores each). The release leaves the kit's extra DRC rules out at
both levels, since each has over 10,000 cells, and counts only the top-level
testbench for mutants:

::

    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/chain/afton_histogram.sv:81: u_histogram.readout_capture stuck at 1
            note: survivor 14 (all): rtl/chain/afton_histogram.sv:48: u_histogram.hist_read stuck at 1 ...
            note: survivor 97 (control): rtl/chain/afton_histogram.sv:82: u_histogram.reset_n stuck at 1 ...
    PASS  record       19 of 19 items passed
    SIGNOFF PASS afton_chain: 30 passed; not applicable: frozen, rebuilt, levels, faults
    ...
    SIGNOFF PASS afton_agc: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

==================================  ========================  ========================
Figure                              ``26376ce``               ``98f2615``
==================================  ========================  ========================
chain setup, hold (worst)           +0.259, +0.057 ns         +0.259, +0.057 ns
top setup, func slow                +0.257 ns                 +0.300 ns
top hold, worst                     +0.027 ns (shift fast)    +0.017 ns (shift fast)
top hold, shift slow                +0.068 ns                 +0.082 ns
flat hold, shift slow and fast      +0.068, +0.010 ns         +0.102, +0.039 ns
``clk_smp`` skew, slow and fast     0.557, 0.293 ns           0.469, 0.300 ns
``clk_smp`` insertion, slow         3.384 to 3.941 ns         3.494 to 3.963 ns
top power, typical                  284.2 mW                  284.2 mW
top IR drop, VDD and VSS            0.321%, 0.302%            0.322%, 0.304%
top lines, branches                 98.8%, 98.6%              99.3%, 99.0%
==================================  ========================  ========================

Both closing runs recorded ``runs/signoff.csv``; the committed file is the
one of ``98f2615``.
