Limpkin-CHN design plan
=======================

Limpkin-CHN is the upstream subcarrier channelizer and burst acquisition block of a
coherent PON OLT receiver. It splits complex IF samples at 2.25 GS/s into sixteen
subcarrier channels with a 2x oversampled polyphase filterbank, finds each granted ONU
burst by its preamble, tracks the carrier phase of every burst and passes corrected
samples to the subcarrier equalizer. The OLT carries eight copies, one per polarization
of four ports, so the block is a flat hard macro on ASAP7, closed at 1.125 GHz
(888.9 ps). What the block does at its ports and registers is in
:doc:`interface`. This page gives the structure that implements it, and the floorplan
and clocking that the layout scripts build.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Unit
     - Instance
     - Function
   * - Polyphase front end
     - ``u_pfb``
     - Input registers, 25-cycle alignment delay on the 33-bit input, 16·TAPS-sample
       window, 16 branches of TAPS taps, four branches per cycle (c, c+4, c+8, c+12
       in cycle c), convergent rounding to 16 bits
   * - FFT
     - ``u_fft``
     - Phase correction by swapping halves of the input on odd frames, radix-4 stage,
       twiddles, 4x4 corner turn, radix-4 stage, convergent rounding after each stage
   * - Permutation network
     - ``u_perm``
     - Double-buffered 16-sample frame store. Lane L reads in cycle s the bin that the
       active table gives for slot 4L+s
   * - Lane, four copies
     - ``u_lane0`` to ``u_lane3``
     - Transport registers, clock gate, acquisition ``u_acq``, delay line ``u_delay``
       (one 128x64 two-port SRAM), tracker ``u_track``, output registers
   * - Burst controller
     - ``u_ctrl``
     - Timebase, grant link and queue (one 128x64 SRAM), per-channel stages, record
       engine with two 256x64 SRAM banks, report queue and link, lane enables,
       permutation tables
   * - Register block
     - ``u_regs``
     - Register port on ``reg_clk``, handshake crossing, configuration and status
       registers, record commands

Latency
-------

Every unit after the filter handles four complex samples per cycle, and each cycle of
a frame has a fixed meaning, so the pipeline never stalls. The stage latencies add up
to exactly 320 cycles. The alignment delay absorbs whatever the other stages leave, and
it sits at the 33-bit input, where a delay costs least.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Input register, commutator, filter and rounding
     - 10
   * - Alignment delay
     - 25
   * - Phase correction, FFT stages, twiddles and corner turn
     - 12
   * - Frame store and permutation read
     - 6
   * - Transport to the lanes
     - 3
   * - Delay line
     - 256
   * - Tracker rotator, gain, saturation and output register
     - 8
   * - Total
     - 320

Acquisition works on the undelayed stream, 64 frames ahead of the tracker. A preamble
of 17 samples ends, and its peak is confirmed four frames later, 44 frames before its
first sample leaves the delay line. That is the time the controller has to write back
the slot's previous burst and reload the next ONU's record.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 16 32

   * - Use
     - Macro
     - Count
     - Size (um)
     - Access
   * - Delay lines
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - one write and one read every two cycles
   * - Grant queue
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - one access per cycle, pop before push
   * - ONU records
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - both banks at one address, one 128-bit record per ONU

Every macro sits behind a wrapper (``sram_delay``, ``sram_queue``, ``sram_record``),
which registers its read data next to the macro. The behavioural models in ``sim/``
stand in for the macros in simulation. The kit's views of these macros are typical
only, so sign-off derates them by 10%, and every figure that depends on them is an
estimate.

Clocks, resets and test
-----------------------

``clk`` runs everything but the register port side of its crossing, which runs on
``reg_clk``. The crossing is a four-phase handshake whose request and acknowledge each
pass a two-flop synchronizer (``sync_2ff``), with address and data held while they
cross. Each reset is synchronized in its own domain by ``reset_sync`` and spread as a
synchronous reset, because no scan flop in the kit has an asynchronous reset.

Each lane has one clock gate (``clock_gate``) for its acquisition and tracker logic,
with its test enable on ``scan_en``. Full scan uses 16 chains on ``clk`` and one on
``reg_clk``, stitched by location after the first global placement. In the ``shift``
mode both clocks run at 5 ns with ``scan_en`` at 1, and in ``func`` ``scan_en`` is 0.

Floorplan
---------

The outline is a 5:1 rectangle with the north edge against the front end, the south
edge against the equalizer, and the MAC links and register port on the east edge. The
regions, west to east, follow the data flow, and the FFT sits at the centroid of the
four lanes, so that no lane is more than half the strip away from it.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Region
     - Width (um)
     - Contents
   * - Filter
     - 72
     - front-end pins above, alignment delay and window registers nearest them, test
       pins on the west edge
   * - Lanes 0 and 1
     - 66
     - each delay-line SRAM against the north edge with its pins towards its logic,
       equalizer pins below each lane
   * - FFT and permutation
     - 63
     - clock entry above
   * - Lanes 2 and 3
     - 66
     - as lanes 0 and 1
   * - Controller
     - 80
     - record banks against the north edge with their pins facing a shared logic
       channel, grant queue below one bank, link and register pins on the east edge

The plan's first outline of 360 x 72 um came from an estimate of 9,000 um2 of cells.
The full netlist is larger (85,097 cells and 15,165 um2 placed at RTL freeze, 86,034
cells by sign-off's count of the final synthesis), so the planned size is corrected to
86,000 cells, and the outline was fixed at RTL freeze from the frozen netlist at 46%
starting utilization: a die of exactly 450.95 x 89.91 um, with a core of 8,311 sites by
325 rows (39,382 um2) from 1.08 um inside its lower left corner. The regions keep their shares of the plan's widths, which gives 93,
85, 82, 85 and 104 um from west to east. Each macro has a 2 um halo, and its pin edge
faces a channel at least 10 um wide for the hold buffers of its inputs. Each delay line
is also moved, by less than 0.144 um, to the phase of the M3 and M5 tracks at which its
pins routed without spacing faults. Transport between the permutation network and each
lane, and between the record banks and each lane, is pipelined with registers at most
about 100 um apart.

Signals route on M1 to M7. M8 and M9 carry the power mesh, and the block's power pins
are on M9. The SDC limits clock-path slew to 80 ps, and the tree is built to meet that
at the slow corner, where slews run about 1.5 times the typical ones.
