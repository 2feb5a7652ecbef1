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

Compact derivative
------------------

The compact derivative is release 1.1 in a narrower outline for a chip floorplan that
keeps the row height of the eight instances and takes width back. It has the function,
pins, pin order, pin layers and sides of release 1.1, and the height of its outline
(89.91 um). Its layout is built by the same flow from ``flow/settings/limpkin_compact.tcl``
into ``build/compact``, from a fresh synthesis of the 1.1 source (the RTL with
``eco/eco1/rtl.patch``) with the 1.0 synthesis settings. The figures in this section come
from run compact-4 unless another run is named (``runs/compact.rst``).

Outline
~~~~~~~

The width is fixed by the measure that fixed 1.0's outline at 46%: placed cells, taps
and memories over the core, at the starting placement. A trial placement at 357 um gave
15,588 um2 of cells, 120 um2 of taps and 2,889 um2 of memories, 18,596 um2 in all. At
60% that needs a core of 30,994 um2, and with the core's 325 rows (87.75 um) a core
width of 353.21 um (run compact-1). Rounded to the site grid, the core holds 6,541 sites (353.214 um),
and with the margins of 1.08 um the die is 355.374 x 89.91 um (31,951.7 um2), 21% narrower
than 1.1's 450.95 um. The placement in that outline measures 60.0%. The outline is about
4:1, not 5:1, because the height is kept.

Regions
~~~~~~~

In 1.0 the regions kept the first plan's shares of the width, so the controller, which
holds 41% of the placed area, had 23% of the width. The timed placement moved its logic
east into lanes 2 and 3, and the regions were placed at 29% (filter), 48% and 39%
(lanes 0 and 1), 41% (FFT), 58% and 59% (lanes 2 and 3) and 62% (controller) around a
mean of 46%. At a mean of 60% the same shares would put the controller above 80%, so the
derivative sizes each region for equal density. Each cell is counted with the unit of
the register or memory that its output reaches, and the regions are weighted by the
placed area of their units with their memories.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Region, west to east
     - Placed area (um2)
     - Width (um)
     - Contents
   * - Filter
     - 1,478
     - 28.2
     - front-end pins above, test pins on the west edge
   * - Lanes 0 and 1
     - 3,775
     - 36.1 each
     - delay line against the north edge at the west end of each lane, pins east
   * - FFT and permutation
     - 1,896
     - 36.3
     - clock pin above at the lanes' centroid, reset pin above within the region
   * - Lanes 2 and 3
     - 3,770
     - 36.0 each
     - delay line against the north edge at the east end of each lane, pins west
   * - Controller and registers
     - 7,554
     - 144.4
     - record banks and grant queue at its west end, link and register pins east

The FFT stays at the centroid of the four lanes (119.6 um). Lane 0's centre is 72 um
from it, against 105 um in 1.0, and 196 um from the centre of the bank channel, against
284 um in 1.0 from the centre of the controller region's channel.
The filter's output crosses 72 um of lanes to the FFT, against 85 um in 1.0.

Memories
~~~~~~~~

The delay lines keep 1.0's rule: each at the far end of its lane from the FFT, against
the north edge, with its pins towards the FFT and the lane's logic in front of them.
In a 36 um lane that leaves 25.7 um before each pin edge.

The record banks no longer stand at the two ends of the controller region. In 144 um
that would put them 110 um apart, with the record engine, which reads and writes both
banks at one address, stretched between them and the east pins pushed below the east
bank. They stand at the region's west end, nearest the lanes that they reload, facing
each other across a channel of 30 um (``bank_channel``). The record engine (926 um2 of
cells, about 1,540 um2 at 60%) and the hold buffers of both banks' inputs fill that
channel. The grant queue stands below the west bank against the south edge, its pins
facing the same channel, as in 1.0. The rest of the controller, with the report queue
and the link and register ports, lies east of the banks, and the east edge is free of
macros.

.. list-table::
   :header-rows: 1
   :widths: 36 24 14 26

   * - Memory
     - Lower left (um)
     - Orientation
     - Pins face
   * - Delay line, lane 0
     - 31.372, 55.200
     - MY
     - east, lane 0 and the FFT
   * - Delay line, lane 1
     - 67.516, 55.200
     - MY
     - east
   * - Delay line, lane 2
     - 163.323, 55.200
     - R0
     - west, lane 2 and the FFT
   * - Delay line, lane 3
     - 199.467, 55.200
     - R0
     - west
   * - Record bank 0
     - 211.857, 46.800
     - MY
     - east, the bank channel
   * - Record bank 1
     - 258.577, 46.800
     - R0
     - west, the bank channel
   * - Grant queue
     - 211.857, 1.104
     - MY
     - east, the bank channel

Pins
~~~~

Every pin keeps the edge, the order along it and the layer that it has in release 1.1's
abstract (``views/limpkin.lef``). The pin placer first chooses where each interface
sits within its region, and each interface is then laid out again around the middle of
that place, in 1.1's order and on 1.1's layers, one pin every 0.192 um. That step is
four tracks of M4 and M5 and three of M6 and M7, so every pin lies on a track of its own
layer. 1.1 packed the pins of an interface at about 0.054 um, so the derivative's
interfaces are wider but still short against their edges.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 36

   * - Interface
     - Pins
     - Span (um)
     - Edge and place
   * - Front end
     - 33
     - 6.1
     - north, within the filter's 28.2 um
   * - ``clk``, ``rst_n``
     - 2
     - one pin each
     - north, ``clk`` at the lanes' centroid, ``rst_n`` within the FFT region
   * - Equalizer, each lane
     - 38
     - 7.1
     - south, within its lane's 36 um
   * - MAC links and register port
     - 217
     - 41.5
     - east, along the whole edge
   * - Test port
     - 35
     - 6.5
     - west

Centre crossing
~~~~~~~~~~~~~~~

The requirements name the FFT and permutation region as the congestion risk. Across the
87.75 um core, M2 has seven tracks per 0.27 um row, of which the one under the rail is
lost, so 1,950 are free for signals. M4 has 1,828 tracks, and M6 1,371, of which the 34
supply straps block 204. Of these 4,945 horizontal tracks the global router's 25%
reserve leaves 3,709. In the final DEF 1,035 nets (1,151 wire segments) cross the middle
of the FFT region, against 714 nets at the middle of 1.0's FFT region, because the
narrower strip brings the filter, the lanes and the controller's links closer together.
That is 28% of the usable tracks by nets and 31% by segments (M2 23%, M4 38%, M6 34%).

The busiest cuts are in the controller, not at the centre. Every gcell edge that global
routing left above its reduced capacity (21 after the last global route, each with free
tracks, no overflow) lies there: at the west edges of record bank 0 and the grant queue
(x 211.5 to 212.0 um), at bank 1's pin edge (x 258.5 um) and east of it. The two macros
on the west side of the bank channel block M1 to M4, so M2 and M4 pass only through the
24.1 um gap between them, where M4 and M6 run at 57%. 1,593 nets cross x = 298.4 um in
the controller's logic. The detailed router ended with no violations, so neither the
centre nor the controller's corridor limits the derivative, but the corridor is the
place to widen if the controller grows.

Supply grid
~~~~~~~~~~~

The grid is 1.0's: rails on M1 and M2, straps on M5 to M7 at 5.4, 5.4 and 10.8 um, and
M8 and M9 at 7.2 and 14.4 um with the supply pins on M9. The cells' current per area
rises by the width ratio, 1.27 times, but the highest drop in 1.0 and 1.1 was not in the
cells. It was at the delay-line SRAMs, each counted at 4 mW and fed through its M4 bars
from the M5 straps over it. How many straps of each net cross an 8.36 um delay line
depends on its place against the 5.4 um pitch. In 1.0 the delay lines with one strap of
a net dropped 15.9 to 16.5 mV on it (lane 2's VSS: 16.46 mV, 2.35%), those with two
straps 10.1 to 10.6 mV. In the derivative lane 1's delay line has one VDD and one VSS
strap, lane 2's two VDD straps and one VSS strap, and lanes 0 and 3 two of each. Cells
away from the memories dropped at most 3.9 mV in 1.0, which the higher density takes to
about 5 mV, so the worst point stays at a delay line. The layout's own estimate, at the
slow corner with its default activity of about 281 mW, reads 5.69% (VDD) and 5.70%
(VSS) on the derivative against 5.58% and 5.47% on 1.0. That measure is above 3% for
both and does not decide. Sign-off, at the workload's power, reads 2.03% on VDD and
2.16% on VSS (15.1 mV at lane 1's delay line, run signoff-7), so the grid is kept. A
delay line placed to take two straps of each net, or M5 straps at 2.7 um over the
memories, would lower that point to about 10 mV.

Clock tree
~~~~~~~~~~

``clk`` enters at the lanes' centroid, as in 1.0, but the controller, which holds 8,065
of the 21,989 flops, lies east of it. The tree therefore reaches 119 um west and 235 um
east of the pin. It is built from LVT buffers as in 1.0, with aims of 55 ps of slew at
the register clock pins and 20 ps of skew at the slow corner (``clock_slew_target``,
``clock_skew_target``), below the SDC's 80 ps limit and sign-off's 30 ps bound on the
port registers. The tree builder reports an insertion delay of 354 to 365 ps, 10.8 ps
of skew and at most 54.4 ps of slew at a register. The SRAM clock pins keep their own
strong drivers beside the nearest leaf of their clock. Sign-off reads 21.0 ps of skew among the
registers and every port register, the MAC links' on the east edge too, within 11.4 ps
of the mean arrival (run signoff-7).

Repair
~~~~~~

Hold is repaired before routing on estimates that follow the extraction rules, with a
margin of 12 ps and with buffers from the layout's own cell list only, so no HB delay
cells. On the routed derivative of run compact-2 the estimated and extracted hold slacks of the 4,129
nearest ends differ by 0.06 ps on average and by at most 7.3 ps. After routing, only
ends that miss the 10 ps margin are padded: one buffer, against 1,416 in 1.0, where the
post-route repair also padded every end that met the margin narrowly. Setup repairs
aim at 25 ps, as in 1.0.

Worst paths and the limit
~~~~~~~~~~~~~~~~~~~~~~~~~

On the routed derivative, by the layout's extraction at the slow corner, the worst
setup paths are lane 2's energy sum in acquisition (+35.5 ps) and a filter branch's
multiply and sum (+39.8 ps), both inside their units. In 1.0 they are the FFT corner
turn's multiply (+36.7 ps) and the same filter branch (+39.8 ps). No worst path crosses
a region boundary, so the clock is limited by the logic depth of these units at the slow
corner, as in 1.0, not by the narrower strip or the centre crossing.

Clock gating
------------

Release 2.0 is release 1.1's function with clock gates on its enabled registers, laid
out as a drop-in for the compact derivative. The gates are inferred by synthesis from the
1.1 source (``eco/eco1/design.json``), which stays as it is. Its layout is built by the
same flow from ``flow/settings/limpkin_gated.tcl`` into ``build/gated``. The analysis
that this section rests on is ``runs/gating_analysis.rst`` (run gating-1 on the 1.2
database and signoff-7), and the layout figures come from ``runs/gated.rst``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of 1.2's 37.6 mW of logic at the workload, the flops take 24.4 mW and the clock tree
8.4 mW. In release 2.0's synthesis 7,149 register bits hold their value under an
enable. 6,913 of them, in sets of two bits or more, go behind 206 gates: 4,080 in the
controller's per-channel stages and 1,024 in the report queue. By the analysis's
workload run (on its trial netlist that gates every set), the enables are asserted in
4.3% of the cycles, weighted by bits, and 5,086 bits sit behind enables asserted in
under 0.1%. The flops
without an enable (filter, FFT, permutation network, lane links and the lanes' free
registers) load every cycle and set the floor of the logic's power after gating.

Gates by synthesis
~~~~~~~~~~~~~~~~~~

Synthesis infers the gates rather than the RTL instantiating them through
``clock_gate``. It sees the hold condition of every register bit after optimization, so
one rule covers about 200 enable sets in 15 modules, and the 1.1 source, bench, mutants
and coverage stay exactly those of release 1.1. The equivalence checker proves the gated
netlist against that source with synthesis's stage files. The gates take synthesis's
names (``clockgate$_N``), so the flow and the checks find them by cell type, not by name.
The four lane gates of the RTL stay as they are, and no gate is inferred behind them.

Grouping rule
~~~~~~~~~~~~~

Every register bit that holds its value under the same enable and clock goes behind one
gate. A set of fewer than two bits keeps its hold multiplexer. By the analysis a gate
pays for itself in power above one bit at the workload's shares and in area above 1.6
bits, and only a set enabled in more than 90% of the cycles would need 12 bits or more.
No set here is enabled that often. A set of more than 64 bits is split into gates of at
most 64, each with a copy of the enable, so that a gate drives about as many clock pins
as a leaf buffer of the tree. No set spans two units, so every gate serves registers of
one unit and is placed by the placer next to them, inside that unit's region.

Test enable and scan
~~~~~~~~~~~~~~~~~~~~

Synthesis ties the test enable (SE) of each gate it infers low. The floorplan stage
joins every gate's SE to ``scan_en``, as the lane gates already are, before the flops
are swapped for scan flops. In ``shift`` mode every gate is then open and every flop
shifts, so every flop stays a scan flop and the chains keep their lengths (1,365 or
1,366 flops on ``clk``, 139 on ``reg_clk``). A change from ``func`` to ``shift`` with a
gate closed opens it at the next low phase of the clock, before the first shift edge,
because SE is ORed with the enable in front of the gate's latch.

Enable timing
~~~~~~~~~~~~~

A gate's enable must be stable for the gate's setup time before the clock edge reaches
the gate's CLK pin. That edge comes earlier than the edge at the gate's flops, by the
gate's own delay and the tree below it, so an enable path has the period less that
difference, less the launching flop's clock-to-output and the gate's setup time.
Of the 206 inferred enables, 95 are at most two logic levels from the flops that launch
them and 111 are three to thirteen levels deep (the report queue's dropped count is the
deepest). Synthesis keeps the multiplexer of any enable that it finds late, and found
none. The
layout times every enable path in both modes with the extracted tree, and
``make gated-gate-timing`` reports each gate. On the release layout (run gated-7) the
inferred gates are clocked up to 112.7 ps before their registers at the slow corner and
the lane gates up to 143.4 ps. The worst enable path still has 111.3 ps of setup slack
there (a 7-bit set of the permutation control, whose gate is clocked 37.5 ps early).
Hold at a gate is easier than at a flop, because the launching flop is clocked later
than the gate by the tree below it: the worst enable has 63.3 ps of hold slack at the
fast corner.

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built through the gates with 1.2's aims: 55 ps of slew at the register
clock pins and 20 ps of skew at the slow corner. The tree builder places each gate as a
stage of the tree and balances the branches behind the gates against the free
branches. The gate cells with a 5.9 fF clock pin (``ICG*DC``) are kept out of the
layout, since every gate's clock pin is a load on the trunk, which switches every cycle;
the other gate cells have 2.2 fF. Each leaf buffer takes 45 registers, 1.2's mean
(``clock_leaf_loads``), since the tree builder left to itself cut this netlist's free
leaves to 18 registers and spent 0.7 mW more on them (runs gated-6 and gated-7). The
memory clock pins keep their own strong drivers, as in 1.2.

Resets through the gates
~~~~~~~~~~~~~~~~~~~~~~~~

Every register with a synchronous reset loads in each cycle of its reset, so synthesis
builds its gate's enable as the reset ORed with the register's own load condition. Each
gate is therefore open in every cycle in which its reset is asserted, at power-up too:
the gate's latch starts unknown, takes the enable while the clock is low, and the reset
holds that enable at 1. This is the fault of review row DR-2, which the lane gates carry
by an explicit term, and the inferred gates carry by construction. No gate adds a stage
to the reset path, so the minimum reset lengths stay as they are. Registers without a
reset behave as in the RTL. Every gate's enable is launched by flops of the gate's own
clock, so no enable crosses a clock domain. Two of the register port's three gates are
on ``reg_clk`` (the held address, data and write enable, and the read data register
``reg_rdata``), and the third holds the read data on ``clk`` (``u_regs.u_file``). Both
crossings of the register port therefore capture through a gate whose enable is the
synchronized request or acknowledge, where 1.1 captured through a multiplexer. The four-state
reset simulation runs on the gated netlist, the bench's reset cases run on it in
sign-off's gate-level simulation, and the equivalence checker proves it equal to the RTL.

Memory clocks
~~~~~~~~~~~~~

The memories' clocks are not gated in 2.0. The kit's typical-only memory views charge
each clock edge whether or not the memory is accessed, so gating the record banks' and
grant queue's clocks by their accesses (0.8% and 0.6% of the cycles) and the delay
lines' write clocks (50%) would save an estimated 15.1 mW by those views, apart from the
logic's saving. That figure is an artifact of views without access-dependent power, the
delay lines read every cycle, and the gates would need instantiated cells in the memory
wrappers, a change of the 1.1 source. It stays an open item.

Power goals
~~~~~~~~~~~

The analysis estimates the logic at 26.09 mW and the block at 88.34 mW for the planned
gates (run gating-2 on the planned netlist), assuming that the rebuilt tree costs what
1.2's leaves cost per flop and that the trunk is unchanged. These are tighter than 32.0
mW and 95.0 mW, so sign-off's goals for release 2.0 stand at the estimates. Cells are held to 85,000,
since the analysis gives no estimate of them beyond the trial syntheses themselves.
The release layout reads 89.19 mW and 26.94 mW (signoff-9): the gates need buffers of
their own to be clocked ahead of their registers, 0.78 mW that the estimate did not
count. Both goals stay open in ``signoff/pending``.
