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

Clock tree of release 2.1
-------------------------

Release 2.1 is release 2.0's netlist (the 1.1 source with the same inferred gates) laid
out again as a drop-in for 1.2 and 2.0, with the tree of ``clk`` built by structure
rather than by the tree builder, and with spare cells (next section). Its layout is built
from ``flow/settings/limpkin_base.tcl`` into ``build/base``, and ``clk``'s tree by
``flow/clock_trunk.tcl``, which ``flow/clock.tcl`` runs where the settings set
``clock_structure`` to ``trunk``. The runs are in ``runs/base.rst``.

Registers along the strip
~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow runs west to east, filter, lanes 0 and 1, FFT and permutation, lanes 2 and
3, controller, and the regions are sized for equal density, so ``clk``'s 21,850
registers are spread about evenly along the strip's 353 um, 53 to 78 a micron of width.
The controller holds 41% of them and 185 of the 204 inferred gates, and the lanes hold
the four lane gates of the RTL, 1,735 registers each. The counts below are from release
2.0's final layout (gated-7), by the region of each register's place.

=========== ======== ============= ========== ========= ===============
Region      Width    Free          Behind a   Inferred  Memory clock
            (um)     registers     gate       gates     pins
=========== ======== ============= ========== ========= ===============
filter      28       2,052         37         2         0
lane 0      36       429           1,555      2         2
lane 1      36       588           1,537      2         2
FFT         36       1,787         1,033      8         0
lane 2      36       618           1,293      3         2
lane 3      36       375           1,524      2         2
controller  144      2,229         6,793      185       3
=========== ======== ============= ========== ========= ===============

``clk`` enters on M5 at the top edge, 120.6 um from the west edge (1.2's pin, which
2.1 keeps), so the far end of the controller is 234 um away and the filter 119 um.
``reg_clk`` enters at the east edge, mid-height, beside its 139 registers.

Structure
~~~~~~~~~

A trunk runs along the strip's length, and every branch passes the same kinds of cells
at the same depth:

- A root buffer at the pin drives one net to a centre buffer in the middle of the strip
  (177.7 um), so that both halves are reached over the same length of wire, whatever
  the pin's place.
- The centre drives one arm for each group of at most 6 taps in each half, and one feed
  buffer for each lane gate. An arm stands at the centre of its taps but no further than
  88 um from the middle, and the feeds stand beside the centre, so that the centre's
  net spans at most 88 um each way. Arms at their taps' centres, up to 145 um away, saw
  85 to 97 ps of slew at their inputs against the clock path limit of 80 ps (base-14),
  and arms of 10 taps at 88 um saw 89 ps at their far taps (base-20).
- The core is cut into 8 columns of 44.2 um. A column's loads at the next level down
  are split into groups of at most 12, each with a tap at its centre, so that no tap
  spans more than its column. The controller's columns get several taps, the filter's
  one.
- Below a tap, each load is a distribution buffer over at most 8 leaves, or an
  inferred gate over the leaf of its own registers.
- A leaf buffer drives up to 45 registers (1.2's mean), grouped by place. A gate gets a
  second leaf where its set has more than 48 registers or spans more than 60 um along x
  plus y, and then the ICGx5; more leaves spread the gate's own net beyond the slew
  limit (base-23).
- Each memory clock pin gets a leaf of its own, fed from a distribution buffer like the
  registers around it, so that a memory is clocked with its neighbours.
- A lane gate stands at the level of an arm: the centre drives its feed, and the gate
  drives one tap of its own, which drives its lane's distribution buffers and leaves.
  Fed from the centre without the feed, the lanes came out 20 ps early (run base-6), and
  driving their distribution buffers straight from an arm, a lane gate spread its lane's
  arrivals over 40 ps (base-5).

Groups come from cutting the loads' bounding box across its longer side, with the counts
on both sides following the number of groups each gets, so groups come out even and
compact. Every driver stands at the centre of its loads, and detailed placement moves it
to a legal site.

=============== ======================= ======================================
Level           Cell                    Loads
=============== ======================= ======================================
root            BUFx24 (LVT)            the centre
centre          BUFx24                  5 arms, 4 lane feeds
arm             BUFx24                  up to 6 taps
lane feed       BUFx24                  one lane gate, which drives a tap
tap             BUFx24 (BUFx12 to 24)   up to 12 distribution buffers or gates
distribution    BUFx24 (BUFx8 to 24),   8 leaves, or the gate's one or two
                or ICGx1 to ICGx5       leaves
leaf            BUFx12 (BUFx2 to 24;    45 registers, or a memory clock pin
                BUFx16f above 48)
=============== ======================= ======================================

The sizes in parentheses are those that the balance below may choose. Every cell is LVT,
as in the builder's trees of 1.2 and 2.0. The root, centre and arm nets (the feeds'
too) carry a rule of double width and spacing on M6 and M7, where the resistance is
12 ohm/um at single width against 19 on M5, and the tap nets the same rule on M5 and
M6; below them the clock nets take the default rule on M4 to M7. A trunk at four times
the width loaded the centre more than it gained (base-12 against base-14).

Balancing
~~~~~~~~~

Loads and wires differ from branch to branch: a gate's leaf has 2 to 64 registers, a
controller tap has more loads than a filter tap, the lanes pass a gate. After the cells
are placed, the script routes globally and times the tree at SS on those wires, then
gives each tap, distribution buffer, inferred gate and leaf, level by level, the
smallest size of its level's list that brings the mean arrival at its registers within
3 ps of the mean of all. A size is refused if it leaves more than 70% of the 55 ps aim
at a register or 52 ps at its own loads (the estimates read 20 to 25% under extraction).
Two rounds are run. The placement estimates, which the flow uses elsewhere, misjudge the
trunk and tap wires by up to 15 ps against extraction and differently at each level, so
the balance reads the global route instead (a standard deviation of 4.5 ps against
extraction per leaf in run base-7). The smallest size is taken because a larger cell
costs clock power at every edge. Where no size meets the bounds, the largest is kept.

The tree stage then repairs setup on the placement estimates; the layout tool's setup
repair also pads the few hold ends that it finds (82 buffers in base-27), and the rest
of hold is repaired after global route, on the balanced tree.

From SS to FF the branches stay matched where they pass the same cells: every register
passes a root, a centre, an arm or a feed, a tap, a distribution cell and a leaf. The
cells that differ are the gates at the distribution level (ICG against BUFx24) and the
lane gates beside the arms. An inferred gate's branch moves by under 1 ps from SS to FF
against a free one. The lane branches move by 3 to 5 ps, and since they already came
11 to 13 ps early at SS, they are 14 to 18 ps early at FF, which the hold repair pays
for (runs/base.rst).

Timing at SS
~~~~~~~~~~~~

By the Liberty tables at the planned loads, the levels take 30 ps (root), 45 (centre),
50 (arm), 40 (tap), 38 (distribution) and 45 (leaf), 248 ps of cells. The wires between
them were estimated at 35 ps and measured at about 64 ps in the first layouts, so the
first trunks read 282 to 287 ps against the aim of 280 ps (2.0: 329.0 ps by the same
measure). Shorter centre and arm nets brought it to 271.7 ps (base-27). Skew comes from
what the balance leaves (its estimate against extraction, 4.5 ps a leaf), the sizes'
steps of 3 to 8 ps, and the branches that no size can bring in: small gate sets that
come early even on the smallest cells, and the lanes. The slew at a register is the
leaf's, 35 to 50 ps.

The tree check (``make check-clock-tree``) measures insertion, skew and slew with the
constraints' on-chip variation derates taken out, as the tree's own delays: with the
derates two registers that share only the root differ by 10% of their latency on a tree
without any skew. The timer's early and late arrivals at a pin still differ by 2 to 4 ps
a level (20 ps at the leaves), and its skew report keeps that difference for the part
of the tree that two registers do not share, so a pair in different arms reads about
15 ps of skew on a perfectly balanced tree. Release 2.0 reads 40.1 ps by this check, and
the aim of 20 ps is not met by 2.1's tree (runs/base.rst).

Gates, shift and reg_clk
~~~~~~~~~~~~~~~~~~~~~~~~

An inferred gate's clock arrives one leaf and its own delay before its registers', 60
to 93 ps in base-14, and its enable comes from registers of the same tree, sometimes on
another tap, so its setup budget is the period less about 165 ps at worst (723 ps for
``clockgate$_149`` at the east end, with +148.6 ps of slack in base-14). A lane gate's
clock arrives 139 to 151 ps before its lane's registers, against 136 to 143 ps in 2.0.
``make base-gate-timing`` times every gate's enable at SS and FF in both modes.

In shift mode at 200 MHz every gate is open (its test enable is ``scan_en``), and the
chains see the same tree at a 5 ns period, so setup is no concern and hold is that of
functional mode with the same skew (+10.25 ps at FF on the chains in base-14).
``reg_clk`` keeps the tree builder, which builds its 139 registers and two gates from
the east pin as in 2.0, with the aims of 55 ps of slew and 20 ps of skew; it meets
``clk`` only through the synchronized crossings.

Power by part
~~~~~~~~~~~~~

Release 2.0's tree took 6.53 mW (signoff-9 by ``make tree-power``): 4.06 mW in the free
leaves (0.50 uW a register), 0.80 mW in the leaves behind the lane gates, 0.07 mW in the
buffers between the lane gates and those leaves, 0.78 mW in the buffers that feed the
inferred gates, 0.61 mW in its trunk and 0.23 mW in the gates. With the structure above
the feeds go, but the taps carry the 204 gates' clock pins (2.07 fF each) at every edge,
about 0.5 mW with their wire. The free leaves keep 2.0's cost a register, since the
free registers are as sparse between the gated ones as in 2.0: 2.0's leaf nets take
1.38 um of wire a register, against 0.96 um in 1.2, whose registers were all free. The
estimate was about 6.2 mW, 0.3 mW under 2.0 and short of the 0.85 mW that the power goals
need, and it was made with the first layout runs in hand, not before them. It was
wrong in sign: the layouts read 0.5 to 0.9 mW over 2.0 (runs/base.rst), because the taps
and distribution buffers that carry the gates' clock pins cost more than 2.0's feeds,
and the balance's larger leaves cost more than the builder's. The power goals are not
expected to be met by this tree.

Spare cells
-----------

Release 2.1 is release 2.0's netlist laid out again with groups of spare cells, so that a
later functional change can be made in the metal layers alone. The placement stage makes
them after the timed global placement and the scan stitching (``flow/spares.tcl``) from the
settings ``spare_cells`` (master, count and tie level of each type in a group),
``spare_grid``, ``spare_tie_cells`` and ``spare_reach``, which releases 1.0 to 2.0 leave
empty. The figures come from release 2.0's flow with the values below (run spares-1).

The mix follows functional ECO 1. Against 1.0's final netlist, 1.1's adds 5,801 cells of
patch logic (3,399 AND-OR and OR-AND gates, led by AO32, OA332 and AO221, then 1,188
inverters, 997 AND and OR gates and 216 NAND, NOR, AOI and OAI gates), 188 SDFH registers,
1,866 repair cells (1,183 of them buffers) and 39 clock buffers. That change restructured
half of the design, at 31 gates a register. A change that spares can serve adds a few
registers and some tens of gates mapped by hand, so a group holds two registers and 18
gates of ECO 1's kinds, with more NAND and NOR gates and multiplexers than ECO 1 used.
The block's registers are all SDFH (rising edge, mux scan, no reset), and the kit has no
multiplexer cell, so an AO22 takes an inverter on its select. Spares are RVT, the flavour
that leaks least, since a later swap would change the implant layers. Each type's inputs
are tied to the level with the lower SS leakage (NAND2 0.36 nW at 0, 1.93 nW at 1), but
the flops are tied low, so that their clock and scan enable rest idle.

=============================  =====  ===  =======================================
Cell, each group               Count  Tie  Use
=============================  =====  ===  =======================================
``SDFHx1_ASAP7_75t_R``             2  0    register
``INVx1_ASAP7_75t_R``              4  0    inversion, multiplexer select
``NAND2x1_ASAP7_75t_R``            2  0    any function
``NOR2x1_ASAP7_75t_R``             2  1    any function
``AND2x2_ASAP7_75t_R``             1  0    enable term
``OR2x2_ASAP7_75t_R``              1  1    enable term
``AO22x1_ASAP7_75t_R``             2  1    2:1 multiplexer
``AO32x1_ASAP7_75t_R``             2  1    hold multiplexer with a qualified load
``AO221x1_ASAP7_75t_R``            1  1    ECO 1's third most used gate
``OA332x1_ASAP7_75t_R``            1  1    ECO 1's second most used gate
``BUFx2_ASAP7_75t_R``              2  1    hold and load repair on the new nets
``TIEHIx1``, ``TIELOx1`` RVT    1, 1  -    drive the inputs tied to 1 and to 0
=============================  =====  ===  =======================================

The groups stand on a grid of 12 columns by 3 rows, every 29.4 um along the strip and
29.3 um across it: 36 groups and 792 cells, 1.0% of release 2.0's 80,896 synthesized
cells. The filter and each lane hold 3 groups, the FFT region 6 and the controller 15. A
point within 4 um of a memory moves to the nearest edge of that zone (5 points), and
detailed placement legalizes each group around its point. Every free point of the core is
then within 32.5 um of a group's centre along x plus y, and ``spare_reach`` is 33 um. The
spares take 88.7 um2 (0.29% of the core) and, in their tied states by the RVT Liberty,
leak 71 nW at TT and 0.85 uW at SS.

Inputs go to the group's own TIEHI or TIELO cell, and outputs stay open. Names are
``spare_CC_R_N`` for column ``CC`` and row ``R``, ties ``spare_CC_R_tie_high`` and
``_tie_low`` on nets ``spare_CC_R_high`` and ``_low``. Checks tell spares by this prefix,
and only where the settings place spares. Spares, flops included, and tie nets are
dont_touch against every repair, and the trees are built with them in place. In run
spares-1 all 792 reached the final database with their masters and connections, 67 moved
by at most 0.43 um, and routing ended with no violations. Before you reconnect a spare,
clear dont_touch on it and on its tie net, because the layout refuses to disconnect them.
The equivalence check of the placed netlist passes with the spares in it, since their open
outputs give it nothing to compare. Sign-off's logic and timing checks (run spares-2) pass
and name no spare. They count release 2.0's 21,996 clock pins and find no unclocked
register, unconstrained endpoint or unlisted constant output, so only the own check below
looks at the spares. The spares moved 2,346 cells by up to 1.6 um, and with the same
settings the tree builder then made 1,070 leaf buffers where release 2.0 has 759. Judge
2.1's tree and clock power on its own layout.

A spare flop's clock pin is tied low with D, SI and SE, so it takes no clock power and is
no sink of the tree. To use one:

- Join its CLK to the nearest free leaf of its clock (``clock_leaf_*``, whose registers
  have no gate), or, for a register of a gated set, to the output of that gate's leaf
  buffer (``clock_gated_leaf_*``), never to the gate's own output, which drives leaf
  buffers and is 40 ps early, and never to a lane's leaf (``clock_lane_leaf_*``), which
  would gate the new register with the lane.
- Clear dont_touch on the spare, on its tie nets (low and high) and on that leaf net
  first: the tree marks every net of its own dont_touch, and the layout refuses to
  reconnect them (ODB-0373).
- Route that net and the tie nets again, and list the register under the frozen clock
  tree's exceptions.

The extra pin moves a leaf by under 0.3 ps, and the joined flop sits within about 9 ps
of the registers around it (a trial on placement estimates). The spare gates are RVT,
the flavour that leaks least: on a path of the controller corridor one spare AND2 with
its 19 um detour cost 42 to 51 ps at SS, so a change on a path with less than about
60 ps of slack needs more than spares: cells resized along it, which is no longer a
metal-only change.

Spare flops are on no scan chain. They have no
clock in the base, so a chain through one would not shift, and the chains are stitched
before the spares exist, so every functional flop stays a scan flop on release 2.0's
balanced chains (1,365 or 1,366 flops on each ``clk`` chain, 139 on ``reg_clk``). A spare
flop put to use stays off the chains with SE and SI tied low. The floorplan check leaves
spare flops out of its chain and scan enable counts, and the clock slew check requires
only the spare clock pins that are on the tree. ``make check-spares`` holds the final
database to this plan, and ``make spare-list`` writes every spare's name, master, place,
orientation and region to ``spare_cells.tsv`` in the views.

Metal-only change of release 2.2
--------------------------------

Release 2.2 bounds the wait of a record command (interface specification, section ONU
records) and is made on release 2.1's routed database with its spare cells and new wires
alone. Every cell of 2.1 keeps its master and place, fill and taps stay, and the change
uses the metal layers M1 to M5 and the vias V1 to V4. The clock trunk's M6 and M7, the
vias V5 to V8 and the supply layers M8 and M9 are the masks of 2.1. Sign-off's frozen
check holds the base layers, pins, pin order, outline and those layers to 2.1's final
database, and the route stage holds every wire above M5 to 2.1's, so no net of 2.1 that
has wires there may gain or lose a pin (``eco/eco2.mk``). The changed nets are routed on M2
and M3 alone: with M4 and M5 open to them, their vias met the via stacks of nets of 2.1
that run on M6 and M7, and the router moved those stacks (runs eco2-3 and eco2-5 to eco2-8).

The RTL change (``eco/eco2/rtl.patch``) adds one register and two terms to the record
engine:

- ``command_armed`` is set at the first timebase mark after a command's acceptance and
  stays set while the command is pending (``command_armed <= command_pending &
  (timebase_mark | command_armed)``). The mark is the last cycle before TIMEBASE steps to
  a multiple of 128 (phase 3 and frame bits 6 to 0 all 1).
- ``command_claimed`` is also set when the armed command meets the next mark while it is
  still pending. The term sits beside the register's hold term, before the clears of
  acceptance, issue and reset. The pending term keeps an armed state left by the last
  command from claiming for the next one.
- The check stage refuses an early reload of the ONU of any pending command, claimed or
  not, so that a forced claim never meets a reload issued early.

A command issued within three edges after a stale decision therefore reaches the banks
before that burst's read (interface specification, section ONU records). Holding the
command's issue while a deadline read is on its way would keep the read first, but the
term joins the issue condition, which every bank access waits for, and it missed setup by
66 ps in run eco2-2 and met it by 6.9 ps in run eco2-4 on the layout's timer, against the
flow's margin of 25 ps, so the specification states the order instead.

Against 2.1's synthesis, 2.2's (same settings) holds one register more. Random patterns
find two registers whose next state differs (``make eco2-scope``): ``command_claimed`` and
``candidate_conflict``. The hand mapping in ``eco/eco2/mapping.tsv`` carries the change on
eight spares of group ``spare_09_0`` and two rewired pins of 2.1's cells, and ``make
eco2-scope-equivalence`` proves 2.1's final netlist with the mapping applied equal to
2.2's synthesis, register by register, before any layout.

==================  ==========================  =========================================
Spare or cell       Function                    Inputs (nets of 2.1 by function)
==================  ==========================  =========================================
``spare_09_0_10``   AND2, timebase mark         phase = 3, frame bits 6 to 0 all 1
``spare_09_0_0``    SDFH, ``command_armed``     D from the AO22, CLK on ``clock_leaf_157``
``spare_09_0_2``    INV                         the flop's QN
``spare_09_0_12``   AO22, armed next state      ``command_pending``, mark, armed
``spare_09_0_14``   AO32, claimed or forced     armed, mark, ``command_pending``;
                                                ``command_claimed``
``spare_09_0_4``    INV                         ``command_pending``
``spare_09_0_17``   OA332 as OR3                three parts of the check stage's ONU
                                                comparison
``spare_09_0_16``   AO221 as OR3                the OR3, ``pick_stage_command``,
                                                ``~command_pending``
``_145237_`` B2     AO32 of 2.1                 the spare AO32 in place of
                                                ``command_claimed``
``_120459_`` B      NOR2 of 2.1                 the spare AO221 in place of the OR5
                                                ``_120458_``
==================  ==========================  =========================================

``_145237_`` is the last gate before ``command_claimed``'s D pin. Its B term is the
register's hold term, so the forced claim joins the early input and leaves the late path
through the busy logic as it was: 2.1 has 93.5 ps of setup slack at SS there (run
signoff-12), and a spare gate in series on it would cost about 100 ps (design review,
R-31). ``_120459_`` gives the check stage's term that compares the pending command's
ONU with the pick stage's. In 2.1 its input came from the OR5 ``_120458_``, which also
took ``~(command_pending & command_claimed)`` from a net with wires on M6 and M7; the two
spare ORs rebuild it from the OR5's other inputs and ``~command_pending``, and the OR5 is
left driving no load, the one cell of 2.1 whose logic the change leaves dead. No cell of
2.1 is added, removed or resized (``make eco2-scope`` checks each net of 2.1 for its
function on 2.1's final netlist where a register expression gives it).

Group ``spare_09_0`` is the group with the least wire in all, x plus y to the nearest
pin of each net of 2.1 and across each new net (``make eco2-scope`` compares every
group). Its paths are in runs/eco2.rst. The one with the least setup slack at SS is the
check stage's, through the two spare ORs into ``candidate_conflict``, where 2.1 has
82.0 ps.

The armed flop joins ``clock_leaf_157``, a free leaf of the record engine 1.8 um away
(``owner_issued`` is on it), as the recipe of section `Spare cells`_ says. It stays off
the scan chains with SE and SI tied low, so scan can neither load nor read it. Stuck-at
faults on its D input, its output, the INV and the armed inputs of the AO22 and the AO32
are therefore not covered by scan patterns, and the testbench's record command runs are
what exercise them. The chains keep release 2.1's lengths (1,365 or 1,366 flops on
``clk``, 139 on ``reg_clk``).

The change joins or leaves the pins of 20 nets: eight new ones, nine nets of 2.1 that
gain or lose a pin, the OR5's output, which loses its load, and the group's two tie nets.
Sign-off's goal for rerouted nets is twice that, 40.

Release 2.3
-----------

Release 2.3 is laid out afresh from its own synthesis with the settings of release 2.1
(``flow/settings/limpkin_base.tcl``) unchanged: the same outline, pins and supply pins as
1.2 to 2.2, the designed clock tree and 792 spare cells. Its RTL is 2.2's with two
repairs in the burst controller.

Each slot's acquisition stage has two counters. ``search_count`` counts the frames into
the window of the grant in the next stage, and ``hold_count`` the frames to the takeover
of the burst that the stage holds, which also times the reload deadline. A window
therefore opens while a burst is held. A detection that reaches the slot while it holds a
burst is dropped, so it cannot overwrite the held burst, and the lane keeps searching. The
next burst can now be detected before the report of the burst taken over has left, so that
report keeps its own 32-bit copy from the takeover: the estimate and peak of a burst taken
over (its ONU and frame are the tracking stage's), or the ONU and start of one that found
the tracking stage busy. The copy costs 512 flops, and synthesis gives 83,068 cells
against 2.2's 80,913.

The report link keeps ``report_valid`` and its word until an edge with ``report_ready``
high. ``report_ready`` is therefore not registered at its pin. It passes one gate to the
load enables of the port register and selects the report queue's next read pointer and
count, which are formed beforehand. The registers that it reaches count as port registers
for the skew bound of 30 ps. The layout's runs and figures are in ``runs/repair.rst``.
