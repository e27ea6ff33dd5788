Afton-AGC interface
===================

This note gives everything that can be seen at the pins of ``afton_agc`` and of
its chain partition ``afton_chain``, and every APB register. The function behind
the pins is specified in the plan (``doc/plan.rst``). Times are in cycles of the
named clock, and an edge is a rising edge.

Top-level ports
---------------

``k`` is the chain number, 0 to 3 from west to east. All data ports are
synchronous to ``clk_smp`` except the APB ports, which are synchronous to
``pclk``. Scan ports are used only in the shift mode.

=========================  ===  =====  ==============================================
Port                       Dir  Width  Function
=========================  ===  =====  ==============================================
``clk_smp``                in   1      sample clock, 136.5 MHz
``pclk``                   in   1      APB clock, 50 MHz, asynchronous to ``clk_smp``
``scan_clk``               in   1      scan shift clock, 25 MHz
``rst_smp_n``              in   1      ``clk_smp`` domain reset, asynchronous, active low
``presetn``                in   1      APB reset, asynchronous, active low
``scan_mode``              in   1      selects ``scan_clk`` at both clock roots
``scan_en``                in   1      scan shift enable, also opens every clock gate
``scan_in``                in   10     scan chain inputs
``scan_out``               out  10     scan chain outputs
``adc<k>_data``            in   48     four complex samples from ADC ``k``
``agc<k>_gain``            out  6      VGA gain code for ADC ``k``, equal on all four
``bb<k>_data``             out  64     four complex output samples of chain ``k``
``bb<k>_valid``            out  1      ``bb<k>_data`` holds samples taken while running
``apb_psel``               in   1      APB3 select
``apb_penable``            in   1      APB3 enable
``apb_pwrite``             in   1      APB3 direction, 1 for a write
``apb_paddr``              in   13     APB3 byte address
``apb_pwdata``             in   32     APB3 write data
``apb_prdata``             out  32     APB3 read data
``apb_pready``             out  1      APB3 ready
``apb_pslverr``            out  1      APB3 error
=========================  ===  =====  ==============================================

Sample formats
~~~~~~~~~~~~~~

Lane ``L`` (0 to 3) of ``adc<k>_data`` is in bits 12L+11 to 12L, with the 6-bit
I part above the 6-bit Q part, both two's complement. Lane 0 is the earliest
sample of the cycle. The ADC streams every cycle and there is no input valid.

Lane ``L`` of ``bb<k>_data`` is in bits 16L+15 to 16L, with the 8-bit I part
above the 8-bit Q part, both two's complement.

Output timing
~~~~~~~~~~~~~

A sample that is captured from ``adc<k>_data`` at edge ``n`` appears on
``bb<k>_data`` after edge ``n + 6``, so that the receiver captures it at edge
``n + 7``. ``bb<k>_valid`` is high with exactly the samples that chain ``k``
took while its ``run`` was high. While ``bb<k>_valid`` is low the data pins
carry the canceller output of whatever the ADC delivers and must be ignored.

A clipping sample captured at edge ``n`` launches the new gain code on
``agc<k>_gain`` at edge ``n + 7``, so it is captured outside at edge ``n + 8``
(see the plan for the stage list).

Scan chains
~~~~~~~~~~~

=============  ===================================================
Bits           Chain
=============  ===================================================
2k+1 to 2k     the two chains inside ``u_chain<k>``
8              flops of the top on ``clk_smp``
9              flops of the top on ``pclk``
=============  ===================================================

Chain partition ports
---------------------

``afton_chain`` is hardened once and placed four times. Every input except the
clocks and ``scan_en`` is registered at the partition's pins, and every output
leaves from a register. ``H`` is ``HARMONICS`` from the package.

=====================  ===  ======  ======================  =======================================
Port                   Dir  Width   Clock                   Function
=====================  ===  ======  ======================  =======================================
``clk_canceller``      in   1                               gated ``clk_smp`` for the datapath
``clk_histogram``      in   1                               gated ``clk_smp`` for the histogram
``rst_n``              in   1       both                    synchronous reset, active low
``run``                in   1       ``clk_canceller``       chain takes samples while high
``window_restart``     in   1       ``clk_canceller``       restarts the power window
``gain``               in   8       ``clk_canceller``       digital gain, static
``mu``                 in   3       ``clk_canceller``       LMS step exponent, static
``window_log2``        in   4       ``clk_canceller``       power window exponent, held per window
``reference``          in   48H     ``clk_canceller``       rotated reference broadcast
``adc_data``           in   48      ``clk_canceller``       input samples
``bb_data``            out  64      ``clk_canceller``       output samples (north edge)
``bb_valid``           out  1       ``clk_canceller``       output valid (north edge)
``power``              out  14      ``clk_canceller``       last window power result
``power_strobe``       out  1       ``clk_canceller``       one cycle at each window result
``clip``               out  1       ``clk_canceller``       a running sample was at full scale
``hist_address``       in   8       ``clk_histogram``       bin for clear and readout
``hist_clear``         in   1       ``clk_histogram``       write zero to ``hist_address``
``hist_read``          in   1       ``clk_histogram``       read the four banks at ``hist_address``
``hist_count``         out  18      ``clk_histogram``       sum of the four banks at the bin
``hist_saturated``     out  1       ``clk_histogram``       a bank at the bin holds 65535
``scan_en``            in   1                               scan shift enable
``scan_in``            in   2                               scan chain inputs
``scan_out``           out  2                               scan chain outputs, low in the RTL
=====================  ===  ======  ======================  =======================================

Lane ``L`` of harmonic ``h`` is in ``reference`` bits 48h+12L+11 to 48h+12L,
with I above Q. All samples and pins are on the south edge except
``bb_data`` and ``bb_valid``, which are on the north edge.

Chain pin timing
~~~~~~~~~~~~~~~~

Edges are counted from edge 1, at which the partition captures a sample at its
pins. ``run``, ``window_restart`` and ``reference`` are captured at the same
edge as the sample that they belong to.

- ``bb_data`` and ``bb_valid`` for that sample leave their registers at edge 7.
- ``clip`` leaves its register at edge 4 and is high for one cycle if any of
  the eight parts of the sample equals +31 or -32 and ``run`` was high with it.
- ``power`` and ``power_strobe`` leave their registers at edge 4 for the last
  sample of a window. ``power`` then holds its value until the next result.
- The power window's exponent is held in a register at the ``window_log2``
  pins. That register loads the pins at an edge if the sample captured one
  edge earlier came with ``window_restart`` high, or the sample captured two
  edges earlier came with ``run`` low, and keeps its value otherwise. For the
  first sample of a window that a restart opens, and for the first running
  sample after a gap, the last load is at that sample's edge 2, and the
  register holds from its edge 3 until the next restart or gap. A value that
  is at the pins only at edge 1 of that sample is not used, and one that
  arrives from its edge 3 waits for the next restart or gap.
- Each sample is counted, and the end of its window decided, with the
  exponent that the register holds between the sample's edges 2 and 3. A
  window's result is shifted by the exponent held while its last sample was
  counted, which is the one loaded at edge 2 of its first sample. A restart
  captured one or more edges after the last sample of a window loads the
  register at edge 3 of that last sample or later, so the window ends at its
  own length and its result is shifted by its own exponent. A restart
  captured with what would have been a window's last sample drops that
  window without a result.
- A reset clears the run pipeline, so from the second edge after ``rst_n``
  is captured low the window exponent register loads at every edge until the
  chain runs again.
- ``hist_count`` and ``hist_saturated`` are valid at most 6 edges after
  ``hist_read`` and ``hist_address`` are first captured, and stay valid while
  both stay unchanged. While ``hist_read`` is captured low they hold their
  value, also across a change of ``hist_address`` and after a reset.
- While ``hist_clear`` is captured high, the bin at ``hist_address`` captured
  with it is written to zero in all four banks, one bin a cycle. A clear is
  never requested while the chain runs or is draining.

APB registers
-------------

The register block is on ``clk_smp``. Every register is 32 bits wide, and
``apb_paddr[1:0]`` is ignored. Bits not listed read as zero and ignore writes.
An access to an address that is not listed ends with ``apb_pslverr`` high,
has no effect, and a read then returns zero. A read of a write-only register
returns zero, and a write to a read-only register is ignored, both without an
error. Every read that ends with an error returns zero.

A chain is *idle* when its ``RUN`` bit is 0 and its stop sequence has ended.
A histogram gate that the register block opens for its own clear or readout
does not count against idle, and ``STATUS`` shows it open while the access
lasts.

=========================  ======  ======================================================
Address                    Access  Register
=========================  ======  ======================================================
0x000                      RO      ``ID``
0x004                      RW      ``RUN``
0x008                      RO      ``STATUS``
0x010                      RW      ``REF_PERIOD``
0x014 + 4h                 RW      ``NCO_STEP<h>``, h < ``HARMONICS``
0x020 + 4k                 RW      ``CHAIN_CONFIG<k>``
0x030 + 4k                 RO      ``CHAIN_POWER<k>``
0x040                      RW      ``AGC_CODE``
0x044                      RW      ``AGC_LIMITS``
0x048                      RW      ``AGC_THRESHOLDS``
0x04C                      RW      ``AGC_HOLDOFF``
0x060                      RW      ``TABLE_ROW``
0x064                      RW      ``TABLE_DATA_LOW``
0x068                      RW      ``TABLE_DATA_HIGH``
0x06C                      WO      ``TABLE_COMMAND``
0x070                      WO      ``HIST_CLEAR``
0x1000 + 0x400k + 4b       RO      ``HIST_BIN<k>[b]``, b = 0 to 255
=========================  ======  ======================================================

Register fields
~~~~~~~~~~~~~~~

=====================  =======  ============  ===========================================
Register               Bits     Reset         Field
=====================  =======  ============  ===========================================
``ID``                 31:16    0x4147        constant
``ID``                 15:12    0             ``REVISION``, metal revision of the base layout
``ID``                 11:8     2             base layout
``ID``                 7:0      H             ``HARMONICS``
``RUN``                3:0      0             run request of chain k in bit k
``STATUS``             3:0      0             ``run`` of chain k is high at its pins
``STATUS``             7:4      0             canceller gate of chain k is open
``STATUS``             11:8     0             histogram gate of chain k is open
``STATUS``             12       0             reference gate is open
``REF_PERIOD``         7:0      0             table period in rows, minus one
``NCO_STEP<h>``        15:0     0             phase step per sample, two's complement
``CHAIN_CONFIG<k>``    7:0      32            digital gain, five fraction bits
``CHAIN_CONFIG<k>``    10:8     4             LMS step exponent ``mu``
``CHAIN_CONFIG<k>``    15:12    10            power window exponent ``n``
``CHAIN_POWER<k>``     13:0     0             last power result received from chain k
``AGC_CODE``           5:0      32            common gain code; reads the code
                                                register, as stepped
``AGC_LIMITS``         5:0      0             lowest code
``AGC_LIMITS``         13:8     63            highest code
``AGC_THRESHOLDS``     13:0     0             low power threshold
``AGC_THRESHOLDS``     29:16    0x3FFF        high power threshold
``AGC_HOLDOFF``        15:0     1024          hold-off after a step, in cycles
``AGC_HOLDOFF``        31       0             ``FREEZE``, no gain step while 1
``TABLE_ROW``          7:0      0             table row for an access
``TABLE_ROW``          9:8      0             harmonic (table) for an access
``TABLE_DATA_LOW``     31:0     0             row bits 31:0
``TABLE_DATA_HIGH``    15:0     0             row bits 47:32
``TABLE_COMMAND``      0        (none)        1 writes the row, 0 reads it
``HIST_CLEAR``         3:0      (none)        chains to clear
``HIST_BIN<k>[b]``     17:0     (none)        sum of the four lane counts of bin b
``HIST_BIN<k>[b]``     31       (none)        a lane count of bin b is at 65535
=====================  =======  ============  ===========================================

Every field loads at edge 1, the ``clk_smp`` edge after the one at which the
register block accepts the write (edge 0, as under Gain freeze).

``ID[11:8]`` numbers the base layout, and ``REVISION`` counts the
metal-only revisions of that base from 0. The numbering starts with release
1.3, the first metal revision of release 1.2's layout, which is base layout
1. Releases 1.0 to 1.2 are three full-mask layouts that all read 1 in
``ID[11:8]``. Release 1.4 is base layout 2, with the function of release 1.3.
A later release on a new base layout raises ``ID[11:8]`` and starts
``REVISION`` from 0 again, and a later metal revision raises ``REVISION``.
Synthesis folds the constant bits of ``ID`` into the read-back logic, so a
metal revision changes the field with spare read-back MUX2, as release 1.3
did. Software tells the releases apart as follows:

==========  ============  ==============  =========================================
Release     ``ID[15:8]``  ``ID``, H = 2   Window exponent written while running
==========  ============  ==============  =========================================
1.0 to 1.2  0x01          0x41470102      changes the length of the open window
1.3         0x11          0x41471102      waits for the next start of any chain
1.4         0x02          0x41470202      waits for the next start of any chain
==========  ============  ==============  =========================================

The gain and ``mu`` fields of ``CHAIN_CONFIG<k>`` take effect within three
cycles of the write, also while the chain runs. The window exponent is held
in the chain, as given under Window exponent hold. A running chain takes a
new exponent only at a start of any chain, and a stopped chain at its own
next start, so an open window keeps its length. Because all windows restart
together and each exponent divides the longest window, chains with
different exponents end a window together at every end of the longest
running window, and the gain decision acts there. A window exponent below 6
acts as 6 and one above 10 acts as 10. A hold-off below 16 acts as 16.
``CHAIN_CONFIG<k>`` reads back the value written, and no register shows the
exponent that a chain holds.

Gain freeze
~~~~~~~~~~~

``FREEZE`` is new in release 1.1. While it is 1 the gain decision takes no
step, so the code on ``agc<k>_gain`` changes only by an accepted ``AGC_CODE``
write. A write to ``AGC_HOLDOFF`` writes the hold-off and ``FREEZE``
together, so firmware sets or clears ``FREEZE`` by a read-modify-write. That
sequence is safe only under three rules:

- one software owner writes ``AGC_HOLDOFF``, because two writers can lose each
  other's ``FREEZE``;
- the read must end without ``apb_pslverr``, because a read that ends with an
  error returns zero and writing that back sets the hold-off to 0 (which acts
  as 16);
- the register is read back after the write, because a write that ends with an
  error has no effect.

Software written for release 1.0 must write bits 31:16 of ``AGC_HOLDOFF`` as
0, or it freezes the gain. ``ID`` did not change in releases 1.1 and 1.2, and
software finds release 1.1 or later by writing ``FREEZE`` and reading it back,
which on release 1.0 reads 0. From release 1.2 the freeze is part of the RTL,
with the same function as in release 1.1. Releases 1.3 and 1.4 read another
``ID[15:8]`` (Register fields) and have the freeze, so the test is needed only
where ``ID[15:8]`` reads 0x01.
A write that leaves the hold-off unchanged does not restart a running
hold-off, because the counter loads only at a step.

Edges are counted from edge 0, the ``clk_smp`` edge at which the register
block accepts the write. An ``AGC_CODE`` write accepted at edge 0 loads the
code register at edge 1, and ``agc<k>_gain`` follows the code register one
edge later. ``FREEZE`` also loads at edge 1. A step is registered at the edge
that ends the cycle in which it is decided. For a clip captured at
``adc<k>_data`` at edge ``n`` that is edge ``n + 5``, which matches the pins at
``n + 7`` under Output timing. Edge 0 cannot be seen at the pins, but an
``AGC_CODE`` write while the chains are idle has the same edge 0 and shows it
at ``agc<k>_gain`` two edges later.

=================================  ==============================================
Step                               Outcome when ``FREEZE`` is written 1
=================================  ==============================================
registered at edge 0 or earlier    lands, and the pins show it by edge 2
registered at edge 1               dropped, while its hold-off is loaded and runs
any later one                      not decided, from a window result or a clip
=================================  ==============================================

From edge 2 on, the code register changes only by an accepted ``AGC_CODE``
write while ``FREEZE`` is 1, so the last change of ``agc<k>_gain`` from a
step is at edge 2. A dropped step loads the hold-off value that the register
held before the write, since the new value also loads at edge 1. An
``AGC_LIMITS`` write while frozen leaves the code as it is, because the clamp
applies only at a step. When
``FREEZE`` is written 0 it loads at edge 1 in the same way. The first step can
then be decided in the cycle after edge 1 and registered at edge 2, so the
code register changes at edge 3 at the earliest and the pins at edge 4.

While ``FREEZE`` is 1 the decision keeps its other rules:

- Window results and clips go on arriving and are discarded, and
  ``CHAIN_POWER<k>`` goes on updating.
- From edge 2 on the hold-off counter is not loaded, because no step is
  decided. It counts down while a chain runs and holds while none runs, as
  before.
- A window is spoiled by a running hold-off that overlaps it, the hold-off of
  a dropped step included, and a result closes its window.

The first window result after the release is judged like any other. It steps
if its window overlapped no step and no running hold-off, also where the
window started while frozen, because the code did not change during it. A
clip after the release steps at once unless a hold-off runs.

Window exponent hold
~~~~~~~~~~~~~~~~~~~~

From release 1.3 each chain holds the exponent of its power window in the
register at its ``window_log2`` pins. In earlier releases that register
loaded the pins at every edge, so an exponent written while a chain ran
changed the length of its open window, and its windows stayed out of step
with the other chains' until the next start. The register now loads only
when a restart or a gap in ``run`` opens a window (Chain pin timing). The
top raises ``window_restart`` only when a chain starts, so a running chain
takes a new exponent at the next start of any chain and keeps its windows
aligned with the other chains' until then.

Edges below are ``clk_smp`` edges. An access is accepted at edge 0 as under
Gain freeze, and ``G`` is the edge at which the starting chain's gate enable
registers load 1, as in the start sequence of the plan.

- A ``CHAIN_CONFIG<k>`` write accepted at edge 0 loads the field at edge 1 and
  the band register at edge 2, so that chain ``k`` can capture it from edge 3.
- A start raises ``window_restart`` at the top at edge ``G+3``, which is 5
  edges after its ``RUN`` write is accepted. Every chain whose canceller gate
  is open captures it at ``G+5``, together with the first running sample of
  the started chain, and loads its exponent at ``G+6``.

A write is used from the window that a start opens if it is accepted at or
before edge ``G+3`` of that start. Through APB this reduces to the order of
the accesses (see Outcomes where requests meet):

=================================  ==================================================
``RUN`` bit k at the write         Window exponent of chain ``k``
=================================  ==================================================
1                                  used from the window that the next start of any
                                   chain opens whose ``RUN`` write is accepted after
                                   the ``CHAIN_CONFIG<k>`` write
0 (draining or idle)               used from the first window of chain ``k``'s next
                                   start
=================================  ==================================================

To give a running chain a new exponent, firmware writes ``CHAIN_CONFIG<k>``
and then starts a chain. That can be an idle chain or, with all four
running, one that it stops and then starts again. Every running chain takes its field's value at the
restart of that start, so the windows of all running chains restart there.
Because ``CHAIN_CONFIG<k>`` reads back the value written, firmware has to
keep track of whether such a start has happened.

The register is clocked by ``clk_canceller``, the output of the chain's
canceller gate, and not by the free-running ``clk_smp``. During the chain's
own stop sequence ``run`` is low while the gate is still open, so the
register follows the pins up to the last edge that the gate passes
(``W+11`` of the stop sequence in the plan). While the chain is idle the gate
is closed, so the register keeps that value whatever is written. The
histogram gate, which a clear or readout opens while the chain is idle, does
not clock it. The value that an idle chain holds is never used, because
when a start opens the gate the run pipeline is empty and the register
loads at every edge from ``G+1`` to ``G+6``. It holds from ``G+7``, so the
first window of a start takes the field's value at ``G+6``, as every window
that a restart opens does.

The register has no reset. A ``rst_smp_n`` reset clears the run pipelines,
and the first start after it loads the register as above, so with no
``CHAIN_CONFIG<k>`` write since the reset the first window uses the field's
reset value of 10 (1,024 samples). ``presetn`` alone leaves the register as
it is. In scan shift ``scan_en`` opens
every gate, and the register shifts with its scan chain like the run
pipeline and the gate enables. The block must be reset after scan shift
(Reset lengths), after which the first start loads the register as after any
reset.

Outcomes where requests meet
----------------------------

- **Table access while a chain runs.** A ``TABLE_COMMAND`` write while any chain
  is not idle ends with ``apb_pslverr`` and no table is read or written. A
  ``TABLE_COMMAND`` write while ``TABLE_ROW`` selects a harmonic of
  ``HARMONICS`` or more also ends with ``apb_pslverr``, although the
  ``TABLE_ROW`` write itself was accepted. An accepted access ends only after the table has been
  written, or read into ``TABLE_DATA_LOW`` and ``TABLE_DATA_HIGH``. The row
  counter and the phase accumulators keep running during the access.
- **Histogram readout during collection or clear.** A ``HIST_BIN`` read of a
  chain that is not idle ends with ``apb_pslverr`` and returns zero. A
  ``HIST_CLEAR`` write with a bit set for a chain that is not idle ends with
  ``apb_pslverr`` and clears nothing. An accepted clear ends after all 256
  bins of every selected chain are zero. Counted from edge 0, at which the
  register block accepts the access, the done register loads at edge 267 for
  a clear, 17 for a readout and 5 for a table access, and the acknowledge
  rises one edge later. A ``HIST_CLEAR`` write with no bit set is accepted and
  does nothing. Because
  APB carries one access at a time, a readout or a start cannot arrive while a
  clear is in progress.
- **Gain code write while a chain runs.** An ``AGC_CODE`` write while any chain
  is not idle ends with ``apb_pslverr`` and has no effect.
- **Gain freeze.** A ``FREEZE`` write is accepted whether chains run or not,
  under the same rules as every access (it ends with ``apb_pslverr`` while the
  ``clk_smp`` domain is in reset). A step that meets it, from a window result or a clip, lands, is
  dropped or is never decided by the edge at which it is registered, as given
  under Gain freeze. A ``RUN`` write, a start and a stop sequence leave
  ``FREEZE`` unchanged, and while no chain runs the code holds anyway.
  ``rst_smp_n`` clears ``FREEZE`` with the other registers, and ``presetn``
  leaves it unchanged. An ``AGC_CODE`` write while any chain is not idle ends
  with ``apb_pslverr``, frozen or not. While every chain is idle it is accepted
  also while frozen, sets the code and leaves ``FREEZE`` set.
- **Window exponent write and a start.** A ``CHAIN_CONFIG<k>`` write accepted
  at or before edge ``G+3`` of a start, at which the top raises
  ``window_restart``, is used from the window that the restart opens, and a
  later one waits for the next start of any chain, as given under Window
  exponent hold. Through APB the two never meet. The crossing's four-phase
  handshake passes two synchronizers in each clock domain, so two accepted
  accesses are at least 21 ``clk_smp`` edges apart with ``pclk`` at 50 MHz. A
  start therefore never waits for a drain, whose last gated edge is 12 edges
  after the stop write is accepted, and every restart comes 5 edges after the ``RUN`` write
  that starts a chain. A ``CHAIN_CONFIG<k>`` write is accepted at least 26
  edges before a restart or at least 16 edges after it. At the chain's pins
  the value captured at edge 2 of the restarting sample is the one used.
- **Start and stop.** A ``RUN`` write is always accepted. A bit that rises
  starts the chain's start sequence and a bit that falls starts its stop
  sequence. A start that arrives while the chain is still draining waits until
  the stop sequence has ended.
- **Back-to-back accesses through the crossing.** One access is in flight at a
  time. A new access can follow in the next ``pclk`` cycle after
  ``apb_pready``. Its request is raised only after the acknowledge of the
  previous one has been seen low, so it never merges with the previous access.
- **An access meeting the ``clk_smp`` reset.** While the ``clk_smp`` domain is
  in reset, as seen through its synchronizer in ``pclk``, every new access ends
  with ``apb_pslverr`` and has no effect. An access in flight when that state
  is seen is abandoned and ends with ``apb_pslverr``. An access that met the
  start of the reset may already have taken effect. A read that completes
  without an error returns the data read by the ``clk_smp`` side, because the
  read data registers have no reset and load only when an access completes.
- **An access meeting ``presetn``.** While ``presetn`` is low ``apb_pready``
  is low, because the ready register is gated by the pin itself. An access in flight on the ``clk_smp`` side finishes there, and after
  ``presetn`` rises the APB side waits until it sees the acknowledge low before
  it accepts the next access.
- **The first access after a reset.** The ``clk_smp`` reset state reaches
  ``pclk`` through a synchronizer, so an access that starts within 5 ``pclk``
  cycles after ``rst_smp_n`` rises can still end with ``apb_pslverr`` and no
  effect. Every access that starts later completes normally. An access that
  starts in the first ``pclk`` cycle after ``presetn`` rises completes
  normally, provided the ``clk_smp`` domain is not in reset.
- **Ports in reset.** While the ``clk_smp`` domain is in reset, the ADC inputs
  are ignored, every ``bb<k>_valid`` is low and every ``agc<k>_gain`` holds 32.
  Both hold from the sixth ``clk_smp`` edge after ``rst_smp_n`` falls, which
  covers the two synchronizer stages, the band register, the chain's input
  register and the output registers. The gain decision's hold-off counter
  resets to zero.
- **Start and stop at the ports.** ``bb<k>_valid`` rises 11 ``clk_smp`` edges
  after the gate enable registers load, and falls 9 edges after the register
  block clears the ``RUN`` bit. The plan lists each edge.
- **Bound of an aborted access.** An access that meets the start of a
  ``clk_smp`` reset ends within 4 ``clk_smp`` cycles and 6 ``pclk`` cycles of
  the fall of ``rst_smp_n``.

Reset lengths
~~~~~~~~~~~~~

``rst_smp_n`` must stay low for at least 32 ``clk_smp`` cycles and ``presetn``
for at least 8 ``pclk`` cycles. The plan derives both. SRAM contents survive
either reset. Scan shift leaves shifted data in the gate sequencers, the run
pipelines, the held window exponents and the crossing, so both resets must
be asserted for at least these lengths after scan shift and before the block
is used in the functional mode.
