Mikulov-SSC integration notes
=============================

``mikulov_ssc`` is delivered as one hardened, flat block in IHP SG13G2. It
holds the whole demodulator with its ten RM_IHPSG13_2P_256x32_c2_bm_bist
SRAMs, its own clock trees and its own power grid, so the chip sees a
rectangle with signal pins on all four edges and five supply taps per rail.
Samples enter on the west edge and combined symbols leave on the east edge.
The core runs on ``core_clk`` at 160 MHz (6.25 ns), and the AXI4-Lite slave
on ``reg_clk`` at 80 MHz (12.5 ns). The same layout also times at the
140 MHz grade of releases 1.0 to 1.5 (*At 140 MHz*).

These notes give what a chip integrator needs to place, power, clock,
constrain, program and test the block. Function and registers are in
*Mikulov-SSC specification* and *Mikulov-SSC interface*, and are not repeated
here. The figures below are from run 060, the release run of 2.3 (commit
ba67680), with its sign-off reports and its hand-off views, unless they name
another run.

Release 2.3 (run 060) is a new layout of the block that mends the alignment in
a decoder stall beside a leading antenna, on 2.2's register map, pins, pin
order, outline, supply taps and clocks. Every mask changes. Each FIFO now
flags an antenna whose last word arrived 256 or more indices past k (far
ahead), and a far-ahead FIFO puts the array under pressure only once every
steady FIFO is full (*Mikulov-SSC specification*, *FIFOs and alignment*).
While the decoder stalls beside an antenna that leads by more than a FIFO's
capacity, symbols are therefore discarded only once the other FIFOs fill, as
with no lead, which mends the open item of 2.2. An antenna that leads by less
than a FIFO's capacity still starts the discards that many symbols earlier, as
in 2.2. The layout is placement draw 11 of the final netlist, the only one of
nineteen draws that met the floorplan check, the skew bound over all sinks and
the power goal together (run 059). Its one path under the setup goal
(``u_pipeline.s5_antenna[1]`` to ``s6_index[15]``, 0.310 ns against 0.313 ns)
was closed by a resize stage on the routed layout, which sized up two cells of
the tracking pipeline in place and routed their five nets again. REVISION
reads 0x00002300, and ID stays 0x4D530208.

Sign-off passes every check, the goals included (``SIGNOFF PASS``, 28 checks).
The worst setup slack is 0.336 ns in func, capture and mbist and the worst
hold slack 0.010 ns. The block takes 45.88 mW at the sustained workload and
54.99 mW at the memory BIST's activity, within the power goals of 46.1 and
55.1 mW. 2.3 is still not signed off with nothing open. The project's own
clock check misses the skew bound with derates (0.732 ns against 0.6 ns), and
that miss stands in the pending list (*Open items*). The rest of the release
run passes: the timing at 140 MHz (setup 1.228 ns), the comparison of the
views with 2.2's (equal but for the antenna figures of 180 pins), the trial
metal revision and ``signoff run --release`` (``SIGNOFF PASS``, 29 checks,
which leaves the project's own pending rows to the project).
The kit's whole DRC deck (862 rules) finds no marker.

For the chip team, 2.3 differs from 2.2 in these points:

* In a decoder stall beside an antenna that leads the others by more than a
  FIFO's capacity, LOST_COUNT now rises only once the other FIFOs are full,
  as in the same stall with no lead. The ports and the register map are
  2.2's.
* The power is 45.88 mW at the workload and 54.99 mW at the memory BIST's
  activity, against 45.64 and 54.73 mW, within the goals by 0.22 and
  0.11 mW. The peak drop at 1.25 times falls to 0.575% (0.610%), and the
  worst current density is 30.56% of the LEF limit, on a Metal5 strap, where
  2.2 had 35.97% on a Metal1 rail (*Supply*). The chip's supply budget should
  take the new figures.
* REVISION reads 0x00002300 (BASE_REVISION 0x23), where 2.2 read
  0x00002200. Software that checks the revision must accept the new value.
* Every view is new. The pin list is 2.2's byte for byte, and with the
  antenna lines set aside the abstract equals 2.2's (*Hand-off views*).
* The clock trees are new. The slow model gives 1.88 to 2.39 ns of
  ``core_clk`` insertion delay (1.78 to 2.35 ns in 2.2) and 0.39 to 0.42 ns
  of ``reg_clk`` insertion delay (0.40 to 0.41 ns), and ``reg_clk`` loads the
  top's tree with 0.047 pF (0.031 pF) (*Clocks*). The top's tree must be
  balanced again against these.
* The SDC files hold the same commands, periods and bounds as 2.2's. Only
  the reference registers of the port budgets moved with the new tree
  (*Hand-off views*).
* The latest clock-to-output of the symbol outputs is 3.818 ns at the slow
  corner, against 3.704 ns in 2.2, and the AXI inputs need 2.252 ns of setup
  there (1.958 ns). Their hold is still set by the fast corner, at 0.009 ns
  after the edge (0.014 ns) (*Model against flat timing*).
* The worst hold slack inside the block is 0.010 ns at the fast corner
  (0.030 ns in 2.2), from FIFO 4's write pointer into its macro's address.
  This is the thinnest timing margin of the release (*Hold padding*).
* The scan chains hold 1,296 or 1,297 flops (1,295 or 1,296), and the spares
  lie in 128 groups (129), every spare free. Five groups carry a ``reg_clk``
  flop, where 2.2 had seven. The memory BIST still takes 10,248 cycles.

Release 2.2 (run 058, commit b32de04) was a new layout of the block that
mended the FIFO limit and the alignment under a leading antenna, on 2.1's
register map, pins, pin order, outline, supply taps and clocks. Every mask
changed. A word that meets a full FIFO (256 words) is dropped and counted in
LATE_COUNT, and an antenna that leads the others by more than a FIFO's
capacity no longer drags the array along. At 9 and 10 contexts, which are not
built as a release, the combiner's sum, the bubble window and the WEIGHT and
overrun registers were mended too. The layout was placement draw 4 of five
(run 057). 2.3 keeps all of these. REVISION read 0x00002200.

2.2's sign-off passed every check, the goals included, with a worst setup
slack of 0.363 ns and a worst hold slack of 0.030 ns. It took 45.64 mW at the
sustained workload and 54.73 mW at the memory BIST's activity, and its
``signoff run --release`` passed (29 checks). The project's own clock check
missed the skew bound with derates (0.782 ns against 0.6 ns). In a decoder
stall beside an antenna that led by more than a FIFO's capacity, 2.2
discarded symbols before the other FIFOs filled (design review RV22-4),
which 2.3 mends.

For the chip team, 2.2 differed from 2.1 in these points:

* A FIFO took no word while it held 256, so a leading antenna's FIFO could
  no longer run over, and an antenna that led the others by more than a
  FIFO's capacity no longer dragged the read index past the words that the
  aligned antennas were about to deliver. The words that met the full FIFO
  were dropped and counted in LATE_COUNT, so that counter also rose for a
  leading antenna.
* The power was 45.64 mW at the workload and 54.73 mW at the memory BIST's
  activity, against 45.17 and 54.28 mW. The peak drop at 1.25 times grew to
  0.610% (0.566%), and the worst current density to 35.97% of the LEF limit,
  on a Metal1 rail (30.1%, on a Metal5 strap).
* REVISION read 0x00002200 (BASE_REVISION 0x22), where 2.1 read
  0x00002100.
* Every view was new but the pin order. The abstract equalled 2.1's but for
  the antenna figures of 181 of the 186 signal pins.
* The clock trees were new. The slow model gave 1.78 to 2.35 ns of
  ``core_clk`` insertion delay (1.86 to 2.41 ns in 2.1) and 0.40 to 0.41 ns
  of ``reg_clk`` insertion delay (0.49 to 0.52 ns), and ``reg_clk`` loaded
  the top's tree with 0.031 pF (0.027 pF).
* The SDC files held the same commands, periods and bounds as 2.1's, and
  only the reference registers of the port budgets moved.
* The latest clock-to-output of the symbol outputs was 3.704 ns at the slow
  corner, against 3.903 ns in 2.1, and the AXI inputs needed 1.958 ns of
  setup there (1.616 ns). Their hold was set by the fast corner, at 0.014 ns
  after the edge.
* The scan chains held 1,295 or 1,296 flops (1,292 or 1,293), and the spares
  lay in 129 groups (124), every spare free. The memory BIST still took
  10,248 cycles.

Release 2.1 (run 055, commit 0af75d7) was a new layout of 2.0's function at
160 MHz that took less power, with 2.0's outline, pins, pin order and supply
taps. Every mask changed. A clock gate for each SRAM port sits ahead of the
port's four read capture lane gates, the tracking pipeline's
seldom-changing fields sit behind one clock gate a stage from S2 to S7, and
the layout flow bounds the slew of data paths only, so the clock tree is
built to the library's limit. Each capture lane is clocked at least 0.35 ns
after its macro (run 052, *Mikulov-SSC specification*, *Clock structure*
and *Clock gating and data isolation*). 2.2 and 2.3 keep all of these. REVISION
read 0x00002100. Run 054, an earlier cut of 2.1 at commit e7a070b, was
superseded.

2.1's sign-off passed every check, the goals included, with a worst setup
slack of 0.380 ns and a worst hold slack of 0.021 ns. It took 45.17 mW at
the sustained workload and 54.28 mW at the memory BIST's activity, within
the power goals of 46.1 and 55.1 mW that 2.0 missed, and its
``signoff run --release`` passed. The project's own clock check missed the
skew bound with derates (0.774 ns against 0.6 ns).

For the chip team, 2.1 differed from 2.0 in these points:

* The power fell to 45.17 mW at the workload and 54.28 mW at the memory
  BIST's activity, against 48.68 and 57.83 mW, and the drop and current
  density fell with it.
* REVISION read 0x00002100 (BASE_REVISION 0x21), where 2.0 read
  0x00002000.
* Every view was new but the pin order. The abstract equalled 2.0's but for
  the antenna figures of 184 of the 186 signal pins.
* The clock trees were new. The slow model gave 1.86 to 2.41 ns of
  ``core_clk`` insertion delay (1.76 to 2.23 ns in 2.0) and 0.49 to 0.52 ns
  of ``reg_clk`` insertion delay (0.40 to 0.41 ns), and ``reg_clk`` loaded
  the top's tree with 0.027 pF (0.037 pF).
* The SDC files held the same commands, periods and bounds as 2.0's, and
  only the reference registers of the port budgets moved.
* The latest clock-to-output of the symbol outputs was 3.903 ns at the slow
  corner, against 3.757 ns in 2.0, and the AXI inputs needed 0.081 ns of
  hold after the edge there.
* The scan chains held 1,292 or 1,293 flops (1,291 or 1,292), and the spares
  lay in 124 groups (128), every spare free. The memory BIST took 10,248
  cycles, as in 2.0.

Release 2.0 (run 047, commit e2486d4) was the 160 MHz speed grade, on new
base layers with 1.5's function, outline, pins, pin order and supply taps.
Every mask changed. To reach 6.25 ns the SRAM read capture flops stand under
their macro's DOUT pins behind one clock gate a byte lane, the macros lead
the flops by 0.30 ns, the loop engine, SNR estimator, mixer and FIFO count
are retimed inside their modules, the output buffer is a four-word ring, and
the BIST collar compares by byte lane a cycle later (runs 035 and 038,
*Mikulov-SSC release notes*, *Release 2.0*). Since the third cut of 2.0 the
hold repair after global route keeps no slack in hand at endpoints that
already meet its margin, which left 652 padding cells where run 044 had 977
(runs 045 and 046). REVISION read 0x00002000.

2.0's sign-off passed every check but its goals, with a worst setup slack of
0.327 ns and a worst hold slack of 0.032 ns. It took 48.68 mW at the
sustained workload and 57.83 mW at the memory BIST's activity, over the goals
of 46.1 and 55.1 mW, so its release run ended ``SIGNOFF OPEN``.

For the chip team, 2.0 differed from 1.5 in these points:

* ``core_clk`` runs at 6.25 ns and ``reg_clk`` at 12.5 ns in func, capture
  and mbist, so the SDC of these modes has new periods and reset bounds.
  Shift stays at 50 ns, and the port budgets keep their values in ns (*Port
  timing*).
* Every view is new but the pin order. The abstract equals 1.5's but for the
  antenna figures of 185 of the 186 signal pins (*Hand-off views*).
* The clock trees are new. The slow model gives 1.76 to 2.23 ns of
  ``core_clk`` insertion delay (1.85 to 2.14 ns in 1.5), and ``reg_clk``
  loads the top's tree with 0.037 pF (0.072 pF) (*Clocks*).
* ``sym_data`` and ``sym_index`` now pass one AND-OR select level after the
  output ring's registers (*Mikulov-SSC interface*, *Ports*). The latest
  clock-to-output of the symbol outputs is 3.757 ns at the slow corner,
  against 2.983 ns in 1.5 (*Model against flat timing*).
* The power is 48.68 mW at the workload and 57.83 mW at the memory BIST's
  activity, against 40.17 and 47.88 mW, and the drop and current density
  grow with it (*Supply*).
* The memory BIST takes 10,248 cycles (10,247), and the scan chains hold
  1,291 or 1,292 flops (1,267 or 1,268).
* The spares are laid afresh in 128 groups (123), every spare free.

Release 1.5 (run 032) was a new layout of 1.4's function at 140 MHz on new
base layers. It carried CONTROL[1] WEIGHT_HOLD in the RTL, so the register is
an ordinary flop of the register file on a scan chain, and REVISION read
0x00001500 (*Mikulov-SSC specification*, *Weight hold* and *Revision
register*). Its flow padded the hold of the crossings from ``reg_clk`` into
``core_clk`` at the launching AXI request registers, kept the revision tie
outputs free of other nets' wiring, held the ``reg_clk`` spare flops within
0.05 ns of that clock's registers, set the SRAM clock pins' lead to 0.15 ns
and laid 123 spare groups (runs 029 and 031). 2.0 keeps these points but
the lead, which is 0.30 ns. 1.5 took 40.2 mW at the sustained workload, with
a worst setup slack of 0.740 ns in func, capture and mbist and a worst hold
slack of 0.057 ns.

Release 1.4 (run 027) was a metal-only change on 1.3's layout that added
CONTROL[1] WEIGHT_HOLD from seven of 1.3's spare cells and moved revision bit
0 to its tie-high (*Mikulov-SSC release notes*, *Release 1.4*). Its cells,
their places, the pins, the clock tree and every mask below Metal1 were
1.3's. Its views came with a change list and a mask list against 1.3's GDS.
The current flow has no ECO stage, so 1.4's views are rebuilt from commit
acab9dc.

Release 1.3 (run 024) was a new layout of 1.2's function that added 120
groups of spare cells and a REVISION register, so that a later fix could be
made on the metal layers alone and software could tell which revision it
runs on (*Spare cells and metal revision*). The outline, the pin places and
pin order and the supply taps were those of 1.2 and 1.1. It took 39.9 mW at
the sustained workload (39.1 mW in 1.2). Its worst setup slack was 0.516 ns
in capture and 0.619 ns in func and mbist, and its worst hold slack 0.054 ns.

Release 1.2 (run 019) was a new layout of the same function that took 36% less
power at the sustained workload than 1.1 (39.1 mW against 60.8 mW). The
register groups that load only on events sit behind 134 clock gates (48 in
1.1), and the context file's write data is held at zero outside each antenna's
own writes by 3,256 AND gates (*Mikulov-SSC specification*, *Clock gating and
data isolation*). Its worst setup slack was 0.599 ns in func, capture and
mbist, where 1.1 had 0.821 ns in func and mbist and 0.719 ns in capture, and
its worst hold slack 0.046 ns (0.050 ns in 1.1). Release 1.0 (run 014) had the
layout of run 010, the RTL-freeze layout, and release 1.1 (run 016) was an ECO
on it that changed one reset value and added 26 cells in filler gaps.

Outline
-------

The block is a 1.5:1 rectangle, long east-west, with its origin at the
south-west corner. The core is sized so that the freeze netlist's cells with
scan and the ten macros fill 53% of it (*Mikulov-SSC specification*,
*Floorplan*). The outline is run 010's, and run 060's floorplan check reads
the same die and core.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 010, run 060
   * - Die
     - 2,352.96 x 1,568.70 um (3.691 mm2)
   * - Core
     - 2,284.80 x 1,523.34 um (3.481 mm2), from (34.08, 22.68) um
   * - Margin, die to core
     - 34.08 um west and east, 22.68 um north and south
   * - Aspect ratio
     - 1.5:1 (2,352.96 / 1,568.70)
   * - Obstruction
     - the whole outline, on every layer from Metal1 to TopMetal2

The abstract blocks every layer over the whole outline, so the top routes
nothing across the block, its own power grid included. Signals reach the pins
at the die edge, and the supply reaches the block only at its taps. The rest
of these notes assume the block placed as drawn (R0), so that north, east,
south and west are the block's own edges.

Pins
----

Every signal pin is a 0.20 x 0.72 um shape at the die edge, on Metal2 on the
north and south edges and on Metal3 on the west and east edges. The layout flow
of release 1.0 placed the pins within the spans below. From release 1.2 on,
the flow places every signal pin at the centre and layer that it had in 1.1,
so the hand-off's pin list, which gives the position of every pin, is the same
as in 1.1 and 1.0. Run 060's pin list equals 2.2's, and so 2.1's, 2.0's and
1.5's, byte for byte.

.. list-table:: Signal pins by edge, run 014 (unchanged in run 060)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span along the edge (um)
   * - west
     - ``smp_i``, ``smp_q``
     - Metal3
     - y 318.78 to 508.62
   * - west
     - ``smp_slot``, ``smp_valid``
     - Metal3
     - y 897.54 to 931.14
   * - west
     - ``core_rst_n``
     - Metal3
     - y 1,424.22
   * - east
     - ``sym_valid``, ``sym_ready``, ``sym_data``, ``sym_index``
     - Metal3
     - y 753.06 to 815.22, in the channel between the two output macros
   * - north
     - ``reg_clk``, ``reg_rst_n``, every ``s_axi_*``
     - Metal2
     - x 35.04 to 792.48, above the logic region
   * - south
     - ``core_clk``
     - Metal2
     - x 38.88
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``bist_en``,
       ``bist_done``, ``bist_fail``
     - Metal2
     - x 132.00 to 792.48

``reg_clk`` sits at x 701.28 um on the north edge. The east edge carries
nothing but the 34 symbol pins, and the east 1,560 um of the north and south
edges carry only supply taps.

Supply
------

The block has one supply, VDD with VSS. The SRAMs' array supply (VDDARRAY)
joins VDD inside the block. The block's grid is a TopMetal2 and TopMetal1 mesh
at a 30 um pitch, and its only supply pins are the chip's five taps per rail
on TopMetal2, three on the north edge and two on the south edge, placed by
fractions of the die width W. Each tap is a pair of pads, one VDD and one VSS,
12 um wide and 16 um deep from the die edge, 15 um apart on neighbouring
TopMetal1 straps. A via array joins each pad to its strap.

.. list-table:: Supply taps, run 014 (unchanged in run 060)
   :header-rows: 1

   * - Tap
     - Edge
     - Nominal position
     - VDD pad, x (um)
     - VSS pad, x (um)
   * - 1
     - north
     - W/6 (392.16 um)
     - 395.58 to 407.58
     - 380.58 to 392.58
   * - 2
     - north
     - W/2 (1,176.48 um)
     - 1,175.58 to 1,187.58
     - 1,160.58 to 1,172.58
   * - 3
     - north
     - 5W/6 (1,960.80 um)
     - 1,955.58 to 1,967.58
     - 1,940.58 to 1,952.58
   * - 4
     - south
     - W/4 (588.24 um)
     - 575.58 to 587.58
     - 590.58 to 602.58
   * - 5
     - south
     - 3W/4 (1,764.72 um)
     - 1,745.58 to 1,757.58
     - 1,760.58 to 1,772.58

North pads span y 1,552.70 to 1,568.70 um and south pads y 0 to 16 um. The
block's grid is laid out to be fed at all five taps of each rail, so the chip
grid must connect all ten pads (five per rail) on TopMetal2 from outside the
outline.

The block's TopMetal2 mesh covers the core, with straps from x 38.58 to
2,311.08 um and from y 27.18 to 1,518.18 um. Between the core and the die edge
the block has nothing on TopMetal2 but the ten tap pads, and each pad reaches
the die edge. The abstract blocks TopMetal2 over the whole outline, so the
chip grid may use TopMetal2 only outside the outline, and it reaches each pad
across the die edge.

The block's own limit is a drop of 2% of the supply per rail at 1.25 times its
peak power, which is 1.6% at the sustained workload's power, judged at the
slow corner with the taps held at the supply (*Mikulov-SSC specification*,
*Power grid*). The memory BIST draws more than the sustained workload, so it
sets the peak:

.. list-table:: Block power and static drop, slow corner, run 060
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD drop (%)
     - VSS drop (%)
     - Worst rail at 1.25 times (%)
   * - sustained workload
     - 45.88
     - 0.329
     - 0.402
     - 0.502
   * - memory BIST
     - 54.99
     - 0.374
     - 0.460
     - 0.575

At 1.25 times the peak the block takes 0.575% of the supply inside its
outline (6.2 mV of 1.08 V at the slow corner). If the chip holds each rail to
2% from its pads to every cell, the chip grid may drop up to 1.42% (15.4 mV)
from its pads to the block's taps, with the block drawing 1.25 times 51 mA.
The block's figures assume ideal taps, so the two drops add. The worst
current density at 1.25 times the current is 30.56% of the LEF limit, on a
VDD Metal5 strap at (1,755.36, 27.68) um in the memory BIST run (25.10% at
the workload). On Metal1 the worst is 18.85% (workload, VSS). Both are
against the limit of 60%. In 2.2 the peak drop was 0.610% and the worst
current density 35.97%, on a 0.185 um piece of a VSS Metal1 rail, with
30.25% on the same Metal5 strap (run 058).

Both powers meet the goals of 46.1 mW at the workload and 55.1 mW at the
memory BIST's activity, by 0.22 and 0.11 mW. 2.3 takes 0.24 mW more than 2.2
at the workload, while its clock network takes 11.00 mW against 11.01 mW
(*Clocks*). The placement draw moves the power through the clock tree and the
repair, and draw 11 was the only draw of 2.3's netlist that met the power goal
together with the floorplan check and the skew bound over all sinks (run
059). 2.3 keeps 2.1's port gates, which keep the clock branches along the
macro edges still between reads, its held-field gates on the pipeline's
seldom-changing fields and its tree built to the library's slew limit (run
052). The held-field gates save power only while the antennas agree on those
fields, as they do at the workload (*Open items*). The chip's supply budget
must use the figures above.
Note that the power runs take their activity from a simulation without cell
delays, so glitch power is left out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Relation
     - Domain
   * - ``core_clk``
     - south edge, x 38.88 um
     - 6.25 ns (160 MHz)
     - source
     - everything but the AXI slave
   * - ``reg_clk``
     - north edge, x 701.28 um
     - 12.5 ns (80 MHz)
     - made from ``core_clk`` at chip level, synchronous 2:1, rising edges
       aligned
     - AXI4-Lite slave

``core_clk`` enters at the south-west corner into a buffer at the port and a
hand-built trunk to the tree's root near the sink centroid. ``reg_clk`` has
its own small tree in the north-west. Setup uncertainty is 0.21 ns and hold
uncertainty 0.05 ns on both clocks in every mode. The clock structure and its
targets are in *Mikulov-SSC specification*, *Clock structure*.

The ``core_clk`` tree holds 220 functional clock gates, as in 2.1 and 2.2 (194
in 2.0, 134 in 1.2 to 1.5). Of these, 80 gate the SRAM read capture, one for
each byte lane of each macro port, and 20 port gates, one for each macro port,
sit ahead of them, each feeding its port's four lane gates. Six more gate the
tracking pipeline's held fields, one a stage from S2 to S7. Each gate drives
its own branch, which the tree builder built below it, and a branch stands
still in the cycles in which its gate is closed. At the workload the clock
network takes 11.00 mW at 160 MHz, against 11.01 mW in 2.2 (run 058). The
gates sit inside the block, so the top sees the same two clock pins, and the
insertion delays and skews below include every sink behind a gate. ``reg_clk``
has no functional gates. The trees also carry the spare gates, which are
joined to the built trees and stay closed (*Spare cells and metal revision*).
In 2.3 these are 133 gates, 128 on ``core_clk`` and five on ``reg_clk`` (129
and seven in 2.2).

The Liberty models carry the insertion delay from each clock pin to the
block's registers as clock-tree-path arcs. At the smallest tabulated slew at
the pin (0 ns), rising:

.. list-table:: Insertion delay in the Liberty models, run 060
   :header-rows: 1

   * - Corner
     - Conditions
     - ``core_clk`` (ns)
     - ``reg_clk`` (ns)
   * - slow
     - 1.08 V, 125 C
     - 1.88 to 2.39
     - 0.39 to 0.42
   * - typ
     - 1.20 V, 25 C
     - 1.21 to 1.52
     - 0.25 to 0.27
   * - fast
     - 1.32 V, -40 C
     - 0.82 to 1.03
     - 0.18 to 0.19

The delays grow with the slew at the pin, by about 0.15 ns at the slow corner
for a slew of 0.33 ns. The pins load the top's tree with 0.021 pF
(``core_clk``) and 0.047 pF (``reg_clk``) at the slow corner. In 2.2 the
slow model gave 1.78 to 2.35 ns and 0.40 to 0.41 ns, with 0.031 pF on
``reg_clk`` (run 058).

Inside the block the trees were timed flat with the routed parasitics. The
SRAMs' clock pins lead the registers on purpose. The lead covers part of the
macros' long input hold time, and because the read capture flops are clocked
after their macro, it gives each read more of the period. The skew below
includes that lead. The tree builder aims at a lead of 0.30 ns (0.15 ns in
1.5, 0.23 ns up to 1.4). At the slow corner the macros lead the mean register
by 0.278 ns and the 1,304 registers at their pins by 0.369 ns (0.295 and
0.391 ns in 2.2), and the earliest of those registers arrives 0.190 ns after
the latest macro. The block's own limits are 3.0 ns of insertion delay and
0.6 ns of skew over all sinks, with and without derates (0.575 ns with
derates up to 1.5).

.. list-table:: Clock trees, run 060 and run 058 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Slow, 2.2
   * - ``core_clk`` insertion delay, SRAMs and registers
     - 2.057 to 2.593
     - 0.883 to 1.112
     - 1.954 to 2.550
   * - ``core_clk`` skew over all sinks
     - 0.536
     - 0.229
     - 0.595
   * - ``core_clk`` skew with derates (0.95 early, 1.05 late)
     - 0.732
     - 0.313
     - 0.782
   * - ``reg_clk`` insertion delay
     - 0.534 to 0.558
     - 0.221 to 0.246
     - 0.486 to 0.570
   * - ``reg_clk`` skew with derates
     - 0.075
     - 0.046
     - 0.130

The skew with derates misses the bound of 0.6 ns and stays open. Its
earliest sinks are the macros' clock pins, which the lead sets, and its
latest the capture lanes and the latest registers. Four trials to meet both
the reads and the bound failed (runs 035 and 038). Since 2.1 the port gate sits
in every lane's clock path and a lane may end past the latest register, so
the skew grew. Without that room it was 0.695 ns with derates, but a read
lane then missed hold (run 052). Sign-off times every path with the tree as
built, and its slack, hold and clocks checks pass, so the miss is against
the block's own target and not a failing path. Without derates the skew is
0.536 ns, 0.064 ns inside its bound. It depends on the placement draw: of
the nineteen draws of 2.3's netlist, draw 11, the release layout, was the
only one to meet the floorplan check, the power goal and this bound together
(run 059). In 2.2 it was 0.595 ns, with 0.782 ns with derates (run 058).

Each byte lane of each macro port has its own clock gate and its eight
capture flops, which stand FIRM under the macro's DOUT pins. The port's gate
feeds the four lane gates. The flow aims to clock every lane at least
0.35 ns after its macro (0.25 ns in 2.0), with delay cells in front of the
lane's gate where the tree leaves it earlier. A lane takes the largest cell
that passes the target by 0.05 ns at most and leaves its latest flop no more
than 0.05 ns past the latest register elsewhere, which the BIST collar
allows because it compares lane by lane a cycle later. At the tree stage of
run 060, 77 delay cells put the lanes 0.318 to 0.415 ns after their macros,
with 4 of the 80 lanes short of 0.35 ns, and 77 lanes end after the latest
other register, by up to 0.076 ns. That is more than the 0.05 ns that a
delay cell may leave, so the tree itself put some lanes there, which was not
traced further. In 2.2, 71 delay cells put the lanes 0.297 to 0.454 ns after
their macros, with 6 short and 77 past the latest register by up to
0.079 ns (run 058). The lanes are sinks like any other, and the top sees them
only in the insertion delay and skew above.

The spare flops count among the sinks here. On ``core_clk`` the 128 spare
flops arrive from 2.074 to 2.409 ns at the slow corner, inside the other
registers' 2.057 to 2.593 ns, so they set neither end there. At the fast
corner the earliest of them (0.883 ns) sets the early end, 0.005 ns before
the earliest other register. The five on ``reg_clk`` arrive from 0.534 to
0.558 ns, against 0.540 to 0.548 ns for that clock's own registers, which
keeps them within the bound of 0.05 ns that the specification sets for them.
They set both ends of that clock's insertion delay and all of its skew over
all sinks.

The top's tree must allow for two things:

* The block's timing assumes that the rising edges of ``core_clk`` and
  ``reg_clk`` coincide at its two pins. Inside, the ``reg_clk`` registers are
  clocked about 1.8 ns (slow corner) ahead of the ``core_clk`` registers, and
  the crossings between the domains were closed with that offset. The top
  must therefore align the two clocks at the pins, not at the block's sinks,
  and the skew left between the pins, with the clocks' jitter, must fit in
  the uncertainty above. The models cannot show a violation here, because the
  crossings lie inside the block.
* For the top's own flops that drive or take the block's ports, each clock pin
  is a sink with the block's insertion delay behind it. The top's tree should
  reach the pin earlier than those flops by about that delay, which it reads
  from the models' clock-tree-path arcs.

Hold padding
~~~~~~~~~~~~

The hold padding lies inside the block and asks nothing of the top but the
aligned clock pins above. As from 1.5, the crossings from ``reg_clk`` into
``core_clk`` are padded at the launching AXI request registers, in front of
the load pins through which their short paths leave. Their worst hold slack is
0.151 ns at the fast corner and their worst setup slack 0.975 ns at the slow
corner, with the uncertainty already taken (run 060, ``make margins``). The
setup figure is the path from the register domain's reset synchronizer
(``u_reg_reset.stage3``) into ``u_input.settle_count[1]``. In 2.2 they kept
0.190 and 1.323 ns. Skew between the two pins moves these margins. Over the
whole block the worst hold slack is 0.010 ns at the fast corner, from FIFO
4's ``write_pointer[0]`` into its macro's A_ADDR[0], which is the thinnest
timing margin of the release (0.030 ns in 2.2, into FIFO 5's A_DIN[1]).

``make hold-cells`` counts the padding by the endpoints that each delay cell
serves, at the fast corner in func mode. Run 038 ran it on 1.5's layout (run
034's build of 655ae9a), and run 046 on the layout whose DEF run 047 built
again and signed off. It was not run on 2.1's layout. For 2.2 and 2.3 it was
run on the release layouts of runs 058 and 060, read in place
(``HOLD_LAYOUT`` naming that build's results). The spare clock joins are
left out, and the delay cells that the setup repair left under its own names
(two on 2.2's layout, five on 2.3's) count as other:

.. list-table:: Hold padding, run 038 (1.5), run 046 (2.0) and the layouts of runs 058 (2.2) and 060 (2.3)
   :header-rows: 1

   * - Class
     - 1.5, delay cells (all cells)
     - 2.0, delay cells (all cells)
     - 2.2, delay cells (all cells)
     - 2.3, delay cells (all cells)
   * - SRAM inputs
     - 317 (556)
     - 265 (417)
     - 248 (409)
     - 234 (445)
   * - ``reg_clk`` to ``core_clk`` crossings
     - 136 (139)
     - 120 (130)
     - 154 (167)
     - 157 (185)
   * - ``u_regs`` D pins
     - 49 (115)
     - 1 (3)
     - 4 (4)
     - 0 (1)
   * - other
     - 64 (97)
     - 59 (102)
     - 71 (201)
     - 19 (89)
   * - total
     - 566 (907), 8,866 um2
     - 445 (652), 7,007 um2
     - 477 (781), 7,425 um2
     - 410 (720), 6,437 um2

The larger macro lead took 49 delay cells off the SRAM inputs (run 038). On
2.3's layout 88 of the crossings' 185 cells are more than their paths need (86
of 167 on 2.2's, 49 of 130 on 2.0's). The register file's D pins keep one
buffer, where run 044's layout had 265 cells. Those cells padded endpoints
that already met the repair's margin, because the hold repair after global
route kept slack in hand there (run 045). The release flow now lets that
repair pad only the endpoints that miss the margin (run 046). Most of 2.2's
other cells (112, of which 37 delay cells) padded scan shift paths between
``core_clk`` flops. On 2.3's layout these paths take 35 cells (6 delay cells),
and 37 cells (2 delay cells) pad paths inside ``core_clk`` into ``u_combiner``
and ``u_pipeline``. In run 038 the hold buffers took 0.049 mW of the
workload's power, which was not measured again.

At 140 MHz
~~~~~~~~~~

The same layout serves a 140 MHz chip. ``make signoff-140mhz`` times it with
``core_clk`` at 7.142 ns and ``reg_clk`` at 14.284 ns in func, capture and
mbist, and with shift at 50 ns, from the release's own constraint files with
the two periods set before them. On 2.3's layout (run 060) every timing
check that it runs passes (parasitics, electrical, corners, slack, exceptions,
clocks and constrained). The sdc check is open on its two target items alone,
which compare the shortest period with the design's 160 MHz targets and
cannot pass at the slower grade.

.. list-table:: Worst slack at 140 MHz, run 060 (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func, capture, mbist
     - 1.228
     - 2.636
     - 0.026
     - 0.010
   * - shift (50 ns)
     - 23.417
     - 24.267
     - 0.026
     - 0.010

In 2.2 (run 058) the same run gave 1.255 ns of setup and 0.030 ns of hold.

The hand-off views serve both grades. The Liberty models give arcs and define
no clock, so they hold at either period. The at-speed SDC files of 2.3 differ
from 1.5's only in the two clock periods, the two reset bounds and the
reference pins (*Hand-off views*), so a 140 MHz chip sets the periods of
``core_clk`` and ``reg_clk`` to 7.142 and 14.284 ns and the bounds on
``core_rst_n`` and ``reg_rst_n`` to the same values, which is what ``make
signoff-140mhz`` times. The shift file stays as it is. The port budgets are in
ns, so the top keeps them, and the block's setup margins at the ports grow
with the longer period while its hold margins stay. The memory BIST then takes
73.2 us, and the NOMINAL frequency words step at 17.5 MS/s per antenna
(*Programming*).

The power at 140 MHz was not measured. Run 038 found 2.0's clock tree and
pipeline above 1.5's power scaled to the same clock, so a 140 MHz chip that
was bound by power kept 1.5. Scaled by the clock alone, 1.5's 40.2 mW
becomes 45.9 mW at 160 MHz, a little above 2.3's 45.88 mW, but no power run
at 140 MHz has checked whether 2.3 also stays below 1.5 there.

Port timing
-----------

Each budget is the part of the clock period that belongs to the logic outside.
It is counted from the clock edge as it arrives at the block's registers, at
the mean arrival over the registers of that clock. For an input, the top's
path from its launching flop to the pin may take the budget, and the block
takes the rest of the period less the uncertainty. For an output, the top's
path from the pin through to its capturing flop's setup may take the budget.
The minimum of 0 means that the top's paths are checked for hold against the
same edge. In the hand-off constraints each budget is tied to the clock pin of
the register whose arrival lies closest to that mean. The budgets are given in
ns and are 1.5's, so at 6.25 ns the block keeps less of each period than it
did at 7.142 ns.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
   * - ``smp_valid``, ``smp_slot``, ``smp_i``, ``smp_q``
     - ``core_clk``
     - 3.2 / 0
     -
   * - ``sym_ready``
     - ``core_clk``
     - 3.6 / 0
     -
   * - ``sym_valid``, ``sym_data``, ``sym_index``
     - ``core_clk``
     -
     - 3.6 / 0
   * - ``s_axi_*`` inputs
     - ``reg_clk``
     - 5.7 / 0
     -
   * - ``s_axi_*`` outputs
     - ``reg_clk``
     -
     - 5.7 / 0
   * - ``bist_en``
     - ``core_clk``
     - 3.2 / 0
     -
   * - ``bist_done``, ``bist_fail``
     - ``core_clk``
     -
     - 3.5 / 0
   * - ``scan_en``, ``scan_in``
     - ``core_clk``
     - 3.2 / 0 at speed, 10.0 / 0 in shift
     -
   * - ``scan_out``
     - ``core_clk``
     -
     - 3.5 / 0 at speed, 10.0 / 0 in shift

The resets have no clock outside. The path from ``core_rst_n`` to the first
stage of its synchronizer, and in scan test mode to the domain's clears, is
bounded to one ``core_clk`` period (6.25 ns) from the pin, and ``reg_rst_n``
likewise to one ``reg_clk`` period (12.5 ns). In shift both are bounded to
50 ns. Neither has a hold check. ``test_mode`` is static and has no budget.
``scan_en`` is held by case analysis in every mode, low at speed and high in
shift, so no mode times a path from it although the files give it a budget.
The constraints assume that the tester moves it only at the shift period.

With the outside taking its whole budget, the block leaves the margins below.
Setup is at the slow corner and hold at the fast corner, each in the mode that
times the ports, from the worst port of the group.

.. list-table:: Margin at each budget, run 060 (ns)
   :header-rows: 1

   * - Ports
     - Mode
     - Setup slack
     - Hold slack
   * - ``smp_*``
     - func
     - 1.488
     - 0.090
   * - ``sym_ready``
     - func
     - 0.675
     - 0.183
   * - ``sym_valid``, ``sym_data``, ``sym_index``
     - func
     - 0.590
     - 0.173
   * - ``s_axi_*`` inputs
     - func
     - 3.775
     - 0.121
   * - ``s_axi_*`` outputs
     - func
     - 5.833
     - 0.150
   * - ``bist_en``
     - mbist
     - 1.196
     - 0.219
   * - ``bist_done``, ``bist_fail``
     - mbist
     - 0.754
     - 0.357
   * - ``scan_in``
     - shift
     - 38.129
     - 0.085
   * - ``scan_out``
     - shift
     - 38.187
     - 0.134
   * - ``core_rst_n``, ``reg_rst_n``
     - func, capture
     - 5.557 (func), 1.472 (capture, direct clears)
     - none (no hold check)

These come from the project's own timing of each path class (``make
margins``), which reads the sign-off run's parasitics. The direct clears
from ``core_rst_n`` in capture mode keep 1.472 ns (0.697 ns in 2.2, 0.379 ns
in 2.1), and the status outputs ``bist_done`` and ``bist_fail`` 0.754 ns,
where 2.2 kept 0.510 ns. Against the worst figure of each group in run 060's
sign-off timing, the outputs have more slack at sign-off, at the same port in
each group. In setup sign-off gives 0.727 against 0.590 ns at
``sym_index[2]``, 5.841 against 5.834 ns at ``s_axi_awready``, 0.908
against 0.754 ns at ``bist_fail`` and 38.323 against 38.187 ns at
``scan_out[7]``. In hold it gives 0.241 against 0.173 ns at
``sym_index[8]``, 0.159 against 0.150 ns at ``s_axi_rresp[0]``, 0.425
against 0.357 ns at ``bist_done`` and 0.184 against 0.134 ns at
``scan_out[5]``. At the inputs and resets the two agree within 0.001 ns but
at the hold of ``sym_ready``. In setup the sign-off figure is the lower one
at ``smp_*`` (1.4877 against 1.4883 ns), ``sym_ready``, ``bist_en``,
``scan_in`` and the func reset bound, and the higher one at the direct clears
in capture (1.4726 against 1.4720 ns). In hold it is the higher one at
``smp_*``, ``bist_en`` and ``scan_in`` and the lower one at the AXI inputs
(0.1208 against 0.1211 ns). The hold of ``sym_ready`` is 0.198 ns at
sign-off against 0.183 ns in our own timing, on the same path into
``u_output.shown_select[4]``. That difference of 0.015 ns was not traced, and
our own figure is the lower one. The setup of the AXI inputs was not
compared, because sign-off's table keeps the worst path of each endpoint
only, and at their registers that path starts elsewhere. At the registers
the worst setup slack is 0.3350 ns in our own timing against 0.3361 ns at
sign-off, at the same capture flop (output bank 0's port B into its lane 1),
and the worst hold slack 0.0094 ns against 0.0095 ns (FIFO 4's
``write_pointer[0]`` into its macro's A_ADDR[0]). In run 058 both timers
gave 0.3635 ns of setup there. The inputs were compared by the worst port of
each group, not port by port.

Each output budget is tied to the clock pin of the reference register (*Port
timing*), and the two timers read that pin differently under the 5% derates.
Our own timing takes it as the capturing clock, early for setup and late for
hold, and credits the clock path that it shares with the launching register.
The sign-off timer reads it on the same side as the data, late for setup and
early for hold, with no credit. Run 015 traced this on the 1.1 layout. There,
counted from the mean clock arrival itself, ``sym_valid`` had 2.270 ns against
the table's 2.243 ns, so the table erred on the safe side, and with the
derates at 1.0 the two timers agreed within 0.001 ns at every output. These
two checks were not repeated on the later layouts.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous inputs, active low, one per
domain. Each passes a four-stage synchronizer on its own domain's clock, which
synchronizes both assertion and release, so a domain enters reset four clock
edges after its pin falls and leaves it four edges after the pin rises. The
synchronizers have no reset of their own, so the clocks must run while a reset
is low, at power-up too. Each reset must stay low for at least four cycles of
its domain's clock (25.0 ns for ``core_rst_n`` and 50.0 ns for ``reg_rst_n``
at 160 MHz, 28.6 and 57.1 ns at 140 MHz). With ``test_mode`` high the
synchronizers are bypassed and each pin clears its domain directly.

At power-up the two resets may be released in either order, and together is
the usual choice. While the core domain is still in reset, the AXI slave keeps
AWREADY, WREADY and ARREADY low, so a host access made early simply waits.
While the register domain is still in reset, the core comes up with RUN at 0
and takes no samples.

The two resets may be used apart. A reset of the core domain alone returns the
configuration to its reset values, clears the contexts and counters, empties
the FIFOs and the output buffer and holds ``sym_valid`` low. AXI transfers
that were accepted and not yet answered get SLVERR, and the slave's readies
stay low until the core domain is out of reset, so the host must program the
block again. A reset of the register domain alone resets the AXI slave and
loses a transfer in flight, while the core keeps running with its
configuration and ``sym_*`` is undisturbed. The cycle-by-cycle behaviour is in
*Mikulov-SSC specification*, *Resets*.

Modes
-----

The block has four modes, set by three pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - ``core_clk`` / ``reg_clk``
     - Ports not timed
   * - func
     - 0
     - 0
     - 0
     - 6.25 / 12.5 ns
     - ``scan_in``, ``scan_out``, ``bist_done``, ``bist_fail``
   * - shift
     - 1
     - 1
     - 0
     - 50 / 50 ns (20 MHz)
     - every functional input and output, ``bist_done``, ``bist_fail``
   * - capture
     - 1
     - 0
     - 0
     - 6.25 / 12.5 ns
     - ``scan_in``, ``scan_out``, ``bist_done``, ``bist_fail``
   * - mbist
     - 0
     - 0
     - 1
     - 6.25 / 12.5 ns
     - ``scan_in``, ``scan_out``

At the 140 MHz grade func, capture and mbist run at 7.142 / 14.284 ns, and
shift stays at 50 ns. In normal operation the chip ties or drives
``test_mode``, ``scan_en`` and ``bist_en`` low. Note that ``bist_en`` is the
only way to start the memory BIST, so a chip that wants the BIST in the field
must give software a way to drive it.

Scan
~~~~

Every flop is a scan flop, and all but the 133 spare flops are stitched after
placement into eight chains from ``scan_in[i]`` to ``scan_out[i]``. In run
060 the chains hold 1,296 or 1,297 flops each (10,369 in all, 1,295 or 1,296
and 10,361 in 2.2), and every chain starts and ends on ``core_clk`` flops.
Chain 0 also holds the 89 ``reg_clk`` flops as one block after its first 15
flops, and it leaves them through a lockup latch back to ``core_clk`` flops.
Every functional clock gate has ``scan_en`` as its test enable, so shift
clocks every flop of the chains. The spare gates' test enable is tied low, so
the spare flops stay unclocked in shift as well. The WEIGHT_HOLD register is
an ordinary flop of the register file (``u_regs.cfg_weight_hold``, on chain
7), as from 1.5.

Note that the 3,256 data-isolation AND gates of the context file have an
enable input whose stuck-at-1 fault no scan pattern can detect. The flop
behind each gate is not clocked while the enable is low, and in shift it takes
its scan input instead, so a stuck enable never changes what a flop
captures. Chip-level fault coverage must therefore count these 3,256 faults
as untestable.

A tester runs scan as follows:

1. Hold ``test_mode`` high for the whole test and ``bist_en`` low. Hold
   ``core_rst_n`` and ``reg_rst_n`` high, because with ``test_mode`` high they
   clear their domains directly.
2. Shift with ``scan_en`` high and both clocks at 50 ns with their rising
   edges together, because chain 0 passes through both domains. The longest
   chain needs 1,296 shift cycles (64.80 us).
3. Capture with ``scan_en`` low and the clocks at speed, 6.25 ns and 12.5 ns
   (7.142 ns and 14.284 ns on a 140 MHz chip), rising edges aligned.
4. Unload the chains while the next pattern shifts in.

The chains are stitched in the hand-off netlist, so their order can be traced
from each ``scan_in[i]``. The layout flow also writes the order of every chain
into its reports. In the RTL ``scan_out`` is tied low, so scan patterns are
made from the hand-off netlist, not from the RTL.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on all ten macros, through both ports, five macros at a
time. It is started by the ``bist_en`` pin alone, and its result can be read
at the pins or over AXI. With ``test_mode`` and ``scan_en`` low, the clocks at
speed and both resets released:

1. Raise ``bist_en``. Memory accesses stop at the ``core_clk`` edge that
   registers it, and ``sym_valid`` falls at the next edge.
2. Wait for ``bist_done``, which rises at the 10,247th ``core_clk`` edge
   after the edge that registers ``bist_en`` (10,248 cycles counting the one
   in which ``bist_en`` rose, 64.05 us at 6.25 ns, 73.2 us at 7.142 ns).
   The testbench run ``bist`` measures it in run 060's sign-off, on the RTL
   and on the final netlist. 1.5 took 10,247 cycles, because 2.0's collar
   compares each read a cycle later.
3. Read ``bist_fail``, which is valid while ``bist_done`` is high. For the
   failing macro, read BIST_STATUS (0x0F0). Bits [25:16] are the per-macro
   fail bits, FIFO 0 to 7 and then output macros 0 and 1.
4. Lower ``bist_en``. After a short exit sequence of a few ``core_clk``
   cycles ``bist_done`` and ``bist_fail`` fall and the datapath resumes.

The march overwrites the macros, so the symbols held in the FIFOs and the
output buffer are lost, and the alignment starts again from the first symbol
that an active antenna delivers after the exit. The pipeline keeps running
throughout. BIST_STATUS keeps its bits until the next BIST starts. If
``bist_en`` falls before ``bist_done`` rises, the march stops, and BIST_STATUS
shows DONE low with the fail bits found so far. The sequence is in
*Mikulov-SSC specification*, *Memory BIST*.

Programming
-----------

The host programs the block over AXI4-Lite with the block in func mode. The
register map is in *Mikulov-SSC interface*, *Registers*. A write reaches the
core a few core cycles after the slave accepts it and sets every field of the
register at once. A normal start goes as follows:

1. With both clocks running, hold both resets low for at least four cycles of
   their clocks and release them. The block comes out unlocked with RUN at 0.
2. Read ID (0x000), which returns 0x4D530208 for this block with 8 contexts
   from release 1.3 on (0x4D530108 before). REVISION (0x0F4) reads 0x00002300
   on 2.3 (0x00002200 on 2.2, 0x00002100 on 2.1, 0x00002000 on 2.0).
3. Write the loop settings only where the signal differs from the nominal:
   SHIFTS (0x008), LOOP_GAINS (0x018) and TIMEOUT (0x01C). From release 1.1
   the reset values lock every loop on the nominal signal. Release 1.0 needs
   LOOP_GAINS written (0x806060 in the workload).
4. Write the nominal frequency words CARRIER_NOMINAL (0x00C),
   SUBCARRIER_NOMINAL (0x010) and SYMBOL_NOMINAL (0x014). Each is a 24-bit
   phase step per sample of one antenna, at 20 MS/s with ``core_clk`` at
   160 MHz and at 17.5 MS/s on a 140 MHz chip, so the host computes them for
   the chip's own clock. For example, SYMBOL_NOMINAL = 0x200000 gives 8
   samples per symbol at either rate.
5. Write INDEX_OFFSET[a] (0x040 + 4a) for every antenna whose symbols arrive
   later or earlier than the others'.
6. Write CONTROL (0x004) with the antennas in ANT_ENABLE and RUN set, for
   example 0x0000FF01 for all eight antennas.
7. Poll STATUS (0x080) until LOCKED is 1, and check that ACTIVE shows the
   enabled antennas. The slot counter locks on the first valid sample with a
   tag below 8, but no earlier than 16 core cycles after the block became
   unlocked and 15 core cycles after the last NOMINAL write took effect.

From then on the decoder takes the combined symbols on ``sym_*``. The host
watches DROPPED (0x084) and readmits an antenna by writing 1 to its bit, and
reads the counters from 0x088 to 0x0A4, each of which clears when written.
Offsets and frequency words may also be written while the array runs, with the
effects given in *Mikulov-SSC interface*, *Where requests meet*. A clean
restart writes RUN to 0, programs, and sets RUN again. Note that RUN falling
empties the FIFOs and the output buffer.

Spare cells and metal revision
------------------------------

From release 1.3 the block carries spare cells and a metal revision, so that
a fix can be made on the metal layers alone (*Mikulov-SSC specification*,
*Spare cells* and *Revision register*). The 128 spare groups of run 060 hold
1,935 cells (129 groups and 1,956 cells in 2.2). Each holds two inverters, a
buffer, two NAND2, two NOR2, an AND-OR-invert, a mux, a resettable scan flop
behind its own clock gate, and the tie cells that hold every input. The five
groups beside the AXI slave also have a flop and gate on ``reg_clk`` (seven
in 2.2). Every logic cell and clock tree cell has a group within 135.0 um,
against the reach of 150 um. In 2.3 every spare is free, and the 1,418 spare
gates and flops amount to 2.83% of the 50,135 logic cells, against the floor
of 1.5%.
``mikulov_ssc_spares.txt`` (*Hand-off views*) lists every spare with its
group, place and the net on each input, and every spare's name starts with
``spare_``.

The spares change nothing that the chip sees at the pins. Their gates' clock
pins and the cells that join them to the trees drew about 1 mW of the
block's power at 140 MHz (run 023, on 1.3's 120 groups), and the power
figures include them. Their share was not measured apart on 2.3.

The five ``reg_clk`` spare flops arrive within 0.05 ns of that clock's
registers, the window that the specification sets so that a fix among the
AXI slave's registers is covered by the margins those registers were timed
with (*Clocks*). Each of their five gates hangs on the ``reg_clk`` tree
through a buffer of its own. In 2.2 three of the seven hung on the tree
through an inverter, three through a buffer and one directly.

For the chip's fault coverage the spares are untestable by design: 2,974 tied
inputs and the 133 spare flops (128 on ``core_clk``, five on ``reg_clk``),
whose clocks are held low and which are in no scan chain, together with every
pin of the 1,935 spare cells and the 108 cells that join the spare gates to
the trees (103 buffers and delay cells on ``core_clk`` and five buffers on
``reg_clk``), none of which reaches an output or a scan chain. The other 25
``core_clk`` spare gates sit directly on nets of their tree. The eight
revision cells' tie pairs are constant too. These come on top of the 3,256
isolation-gate enable faults (*Scan*). In 2.2 the counts were 3,009 tied
inputs, 136 flops, 1,956 cells and 111 joining cells, with 24 ``core_clk``
gates and one ``reg_clk`` gate directly on the tree.

These were counted from the spare map of run 060. The tied inputs are the
inputs whose net is a spare tie net (``spare_<group>_tielo_<n>_net`` or
``spare_<group>_tiehi_0_net``). Of them 2,841 are tied low and 133 tied high
(each flop's RESET_B), which is 23 per group and 29 per ``reg_clk`` group. The
flops are the 133 ``sg13g2_sdfrbpq_1`` rows, and their gates' clock nets
show 128 on ``core_clk`` and five on ``reg_clk``. The joining cells are the
108 ``spare_clock_*`` instances of the final DEF.

REVISION (0x0F4) reads 0x00002300 in release 2.3 (BASE_REVISION 0x23,
METAL_REVISION 0). It read 0x00001300 in release 1.3, 0x00001301 in release
1.4, a metal change on 1.3's base layers, 0x00001500 in release 1.5,
0x00002000 in release 2.0, 0x00002100 in release 2.1 and 0x00002200 in
release 2.2. A later metal-only change of 2.3 flips METAL_REVISION bits and
keeps BASE_REVISION, so the register then reads 0x000023xx and the host can
tell a metal fix from the part it was made on.
The revision cells are the sixteen tie cells named ``*revision_bit_<bit>*``,
fixed in one row beside the register file's read logic (at y 1,039.50 um in
run 060). Routing blockages keep both tie outputs of every pair free of other
nets' wiring up to Metal3, and the routed layout is checked for it (run 060
finds 57 shapes of 18 nets around the pairs and none over a tie output).

A metal revision should therefore move a strap by ordinary routing, and on
1.5's layout a trial one did (run 036). On 2.0's first cut the same trial
(``make metal-trial``, run 039) stopped at its route on the blockage laid
over the freed tie-low. With that blockage trimmed it passed there (run 040),
on the second cut (run 044) and on 2.0's release layout (run 047), where it
changed the Metal2 and Via1 masks alone. On 2.1's release layout (run 055)
its new wiring reached Metal3, so the Metal2, Via1, Via2 and Metal3 masks
changed. On 2.2's release layout (run 058) it moved revision bit 0 to its
tie-high and wired 2 nets anew (1 rerouted), with no cell changed. The
Metal2, Via1, Via2 and Metal3 masks changed, as on 2.1, and no front-end
layer. The routed netlist was proved equal to the RTL with ``METAL_STRAPS``
8'h01, and the change passed sign-off's frozen, DRC and LVS checks. On
2.3's release layout (run 060) it did the same: 2 nets wired anew (1
rerouted), no cell changed, the Metal2, Via1, Via2 and Metal3 masks changed,
equivalence with ``METAL_STRAPS`` 8'h01 proved, and frozen, DRC and LVS
passed.

Not checked at block level
--------------------------

The following were not checked on the block, and fall to the chip:

* Density. The kit's density rules judge metal and active coverage over
  windows that the chip's own fill decides, so they are a chip-level check
  after the chip's fill. The block has filler cells in its rows but no metal
  fill.
* The SRAMs' insides. The ten RM_IHPSG13_2P_256x32_c2_bm_bist macros are the
  kit's cells, so DRC and LVS treat them as black boxes whose pins, spacing
  and shorts to their metal are checked. Their timing is the kit's Liberty
  views. In simulation they are a model of the project's own, written from
  the kit's datasheet behaviour, which a bench holds to the kit's model on
  random accesses and which can take a fault for the memory BIST's runs (run
  020).
* Antennas across the block's edge. The abstract gives the antenna figures
  of the signal pins (the metal inside the block and the gate area behind
  each input), and the chip's router must check the wires that it brings to
  the block's inputs against them. They follow the wiring inside the block,
  so they change with every new layout. 2.3's differ from 2.2's at 180 of
  the 186 signal pins (``make compare-views``, run 060), as 2.2's did from
  2.1's at 181 (run 058), 2.1's from 2.0's at 184 (run 055) and 2.0's from
  1.5's at 185 (run 047).
  Inside, each input that the block reads drives one or two small cells near
  its pin (a buffer, an inverter or a hold delay cell, some with an antenna
  diode beside them). The eight AXI bits that no register reads
  (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wdata[31:28]``)
  drive nothing.
* Everything under chip-level conditions: the top's clock skew between the
  two clock pins, its input slews and loads, and the drop of the chip grid up
  to the taps (*Supply*).

The kit's whole DRC deck, main and extra rules, found no marker on the layouts
of 1.0 (run 012), 1.1 (run 016), 1.2 (run 019), 1.3 (run 024), 1.4 (run 027),
1.5 (run 034, on 655ae9a built again), 2.0 (run 047, as on the earlier cuts in
runs 039 and 044), 2.1 (run 055), 2.2 (run 058) and 2.3 (run 060), the last
eight with 862 rules. The sign-off command's own
DRC, antenna and routing checks pass in run 060, with no router violation.

Open items
----------

These items of release 2.3 are open and concern the chip.

* Skew with derates. ``core_clk`` has 0.732 ns over all sinks with derates,
  against the block's bound of 0.6 ns (0.536 ns without derates, 0.064 ns
  inside that bound). The own clock check reports it as open on its row of
  the pending list, and sign-off's timing passes with it (*Clocks*).
* Power away from the workload. The pipeline's held-field gates stay closed
  only while the antennas agree on those fields, which the workload gives.
  At the testbench's timeout run, where one antenna is dropped, a trial
  layout of 2.1 took 41.72 mW against 44.99 mW for 2.0's (run 052, trial
  t8). This was not measured on 2.2 or 2.3, and a run in which the
  antennas' symbol counts drift apart was not simulated.
* The power at 140 MHz was not measured (*At 140 MHz*).

Hand-off views
--------------

``make handoff`` writes the views of the routed layout into ``build/handoff``.
It runs from a clean checkout. Synthesis runs first when its netlist is
missing or its inputs have changed, then every layout stage whose inputs or
settings have changed, then the power and drop runs of both workloads with
their current checks, and last the views. Each view is redone only when its
own inputs change, so on an up-to-date build the target does nothing.

Against release 2.2, the chip team must take every view of 2.3 but the pin
order:

* The GDS (every layer, base and metal), netlist, SPEF, Liberty models,
  supply report, spare-cell map and spare picture are those of the new
  layout.
* The LEF equals 2.2's in outline, pin shapes and obstructions. With the
  antenna lines set aside, a ``diff`` of the two files finds no difference.
  The antenna figures of its signal pins follow the new wiring inside the
  block, and ``make compare-views`` finds them changed at 180 of the 186
  signal pins (run 060; 2.2's differed from 2.1's at 181, run 058).
* The four SDC files hold the same commands as 2.2's, with the same periods
  (6.25 and 12.5 ns in func, capture and mbist) and reset bounds. The port
  budgets are tied to other reference registers (*Port timing*), because the
  tree is new. They are ``u_mbist.bist_address[4]$_DFFE_PP0P_`` for
  ``core_clk`` and ``u_axi.req_wdata[4]$_DFFE_PP0P_`` for ``reg_clk``, in
  place of ``u_pipeline.s1_mom_log2[3]$_DFF_PP0_`` and
  ``u_axi.waiting$_DFFE_PP0P_``. With the reference pins set aside, a
  ``diff`` of each file against 2.2's finds no other line changed. 2.2's and
  2.1's files differed from their forerunners' in the reference pins alone,
  and 2.0's from 1.5's in the periods, the reset bounds and the reference
  pins.
* The spare-cell map has no ``use`` column, since 2.3 uses no spare.

The pin order (``mikulov_ssc_pins.txt``) of run 060 is 2.2's byte for byte,
and so equals that of 2.1, 2.0, 1.5 and 1.4 back to 1.1. With the outline and
the supply taps it keeps the top's floorplan, pin and channel planning and
supply connections as they were. ``make compare-views``, with
``VIEWS_EARLIER`` naming an earlier release's hand-off folder, checks the pin
order, the abstract's outline and its pin shapes against that release. It
lists the obstruction lines that changed and the pins whose antenna figures
changed, and neither fails it. In run 060, against 2.2's views (run 058's
build of b32de04), it found the pin order (204 pin shapes), the outline, the
196 pin shapes and the obstructions equal to 2.2's, as run 058 found 2.2's
equal to 2.1's.

``make handoff`` writes these files into ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``mikulov_ssc.gds``
     - the final layout with the kit's cell and SRAM layouts merged in
     - the chip's GDS merge
   * - ``mikulov_ssc.lef``
     - abstract of class BLOCK, 2,352.96 x 1,568.70 um, with the signal pins
       and their antenna figures, the supply taps as pins on TopMetal2 and an
       obstruction over the whole outline on Metal1 to TopMetal2
     - placing the block and routing the top
   * - ``mikulov_ssc.v``
     - the flat, scan-stitched netlist of the layout, without fill and supply
       connections
     - top-level simulation, equivalence, scan patterns, flat timing
   * - ``mikulov_ssc_func.sdc``, ``mikulov_ssc_shift.sdc``,
       ``mikulov_ssc_capture.sdc``, ``mikulov_ssc_mbist.sdc``
     - the constraints of each mode of *Modes*, at 160 MHz
     - flat timing of the block in each mode
   * - ``mikulov_ssc_slow.lib``, ``mikulov_ssc_typ.lib``,
       ``mikulov_ssc_fast.lib``
     - timing models of the func mode, libraries ``mikulov_ssc_slow``,
       ``mikulov_ssc_typ`` and ``mikulov_ssc_fast``, at 1.08 V and 125 C,
       1.20 V and 25 C, and 1.32 V and -40 C
     - top-level timing in func mode
   * - ``mikulov_ssc_slow.spef``, ``mikulov_ssc_typ.spef``,
       ``mikulov_ssc_fast.spef``
     - the extraction of the final layout, with its capacitance times 1.12 at
       the slow corner and 0.88 at the fast corner
     - flat timing, with the netlist
   * - ``mikulov_ssc_pins.txt``
     - every pin shape with its order along its edge
     - the top's pin and channel planning
   * - ``mikulov_ssc_spares.txt``
     - every spare cell of the routed layout with its group, cell, lower-left
       corner and orientation, the net on each input (the tie nets, and the
       clock nets of the spare gates and flops) and on each output, with a
       first line that marks it as generated by ``flow/views_spares.tcl``
     - a later metal-only change, which picks its spares from it
   * - ``mikulov_ssc_spares.png``
     - a picture of the routed layout with every spare group boxed
     - seeing where the groups lie before a later change
   * - ``mikulov_ssc_power.txt``
     - static drop and current density of the block's grid at both workloads,
       against their limits
     - the chip's supply budget
   * - ``mikulov_ssc_model_vs_flat.txt``
     - each Liberty model timed against the routed layout at its corner
       (*Model against flat timing*)
     - judging the models before use

Constraints
~~~~~~~~~~~

Each mode's SDC is written by the timer after it has read the final database
with the slow and fast parasitics and then the mode's own file from
``constraints/``. The port budgets are therefore tied to the reference
registers of the built tree (*Port timing*), and each file holds plain
commands only. The target fails if a file sources anything or names a path.
The reference registers are the same in every mode, so the files differ only
where the modes do: the case analysis of ``test_mode``, ``scan_en`` and
``bist_en``, the periods, reset bounds and scan budgets of the shift mode, and
the idle ports that each mode cuts.

Note that the files still carry the block's own port environment (a
``sg13g2_buf_4`` of the slow library driving every input and 0.010 pF on
every port) and its derates (0.95 early and 1.05 late), which the top replaces
with its own.

Timing models
~~~~~~~~~~~~~

The three Liberty models represent the func mode alone. Each is written from
``mikulov_ssc_func.sdc`` without its driving cells, which the model would
otherwise count into every arc, and without its derates, which the top applies
itself. Each is written in a timer session that holds only its own corner's
libraries and parasitics. Every model has both clocks with their
clock-tree-path arcs (*Clocks*), setup and hold arcs at the timed inputs,
clock-to-output arcs at the outputs, and the capacitance of every pin.

The models leave the test modes out:

* ``test_mode``, ``scan_en`` and ``bist_en`` are held low, so these pins have
  no arcs, and neither the scan paths nor the BIST entry are modelled.
* ``scan_in`` has no arcs, because the func mode cuts it.
* ``scan_out``, ``bist_done`` and ``bist_fail`` keep their clock-to-output
  arcs, because the model leaves out exceptions that end at a pin. In func
  mode they carry nothing that the top needs to time.
* ``core_rst_n`` and ``reg_rst_n`` have a setup arc to their own clock alone,
  the bound of *Port timing*. The direct clears of scan test mode are not
  modelled.

``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wdata[31:28]`` have
no arcs in any mode, since no register reads them. A top-level check of the
shift, capture or mbist mode times the block flat, from the netlist, the
parasitics and that mode's SDC.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` also times each model against the routed layout at the same
corner (``mikulov_ssc_model_vs_flat.txt``). The layout side is the final
database with that corner's parasitics, and the model side a wrapper that
holds the block as one cell of the model. Both get the same setting: both
clocks at their pins with no source latency, the func mode's case analysis,
zero input and output delays, no driving cell, 0.010 pF on every output, and
no derates or uncertainty, so that each figure is the arc itself. Each figure
is the worst over its group's ports, in ns from the rising clock edge at the
block's clock pin. A negative setup time means that the input may settle
after the edge.

.. list-table:: Model against flat timing, layout / model / difference (ns), run 060
   :header-rows: 1

   * - Ports
     - Clock
     - Figure
     - Slow
     - Typ
     - Fast
   * - ``smp_*``
     - ``core_clk``
     - setup
     - -1.257 / -1.257 / +0.000
     - -0.860 / -0.860 / +0.000
     - -0.613 / -0.613 / +0.000
   * - ``smp_*``
     - ``core_clk``
     - hold
     - 1.708 / 1.708 / +0.000
     - 1.090 / 1.090 / +0.000
     - 0.757 / 0.756 / -0.001
   * - ``sym_ready``
     - ``core_clk``
     - setup
     - -0.727 / -0.727 / +0.000
     - -0.515 / -0.515 / +0.000
     - -0.395 / -0.395 / +0.000
   * - ``sym_ready``
     - ``core_clk``
     - hold
     - 1.293 / 1.293 / +0.000
     - 0.856 / 0.856 / +0.000
     - 0.619 / 0.619 / +0.000
   * - ``sym_valid``, ``sym_data``, ``sym_index``
     - ``core_clk``
     - clock to output, max
     - 3.818 / 3.820 / +0.002
     - 2.385 / 2.386 / +0.001
     - 1.600 / 1.600 / +0.000
   * - ``sym_valid``, ``sym_data``, ``sym_index``
     - ``core_clk``
     - clock to output, min
     - 2.953 / 2.953 / +0.000
     - 1.866 / 1.865 / -0.001
     - 1.265 / 1.265 / +0.000
   * - ``bist_done``, ``bist_fail``
     - ``core_clk``
     - clock to output, max
     - 3.736 / 3.738 / +0.002
     - 2.341 / 2.342 / +0.001
     - 1.554 / 1.554 / +0.000
   * - ``bist_done``, ``bist_fail``
     - ``core_clk``
     - clock to output, min
     - 3.381 / 3.380 / -0.001
     - 2.149 / 2.149 / +0.000
     - 1.457 / 1.456 / -0.001
   * - ``s_axi_*`` inputs
     - ``reg_clk``
     - setup
     - 2.252 / 2.253 / +0.001
     - 1.351 / 1.354 / +0.003
     - 0.828 / 0.832 / +0.004
   * - ``s_axi_*`` inputs
     - ``reg_clk``
     - hold
     - -0.045 / -0.045 / +0.000
     - -0.014 / -0.014 / +0.000
     - 0.009 / 0.009 / +0.000
   * - ``s_axi_*`` outputs
     - ``reg_clk``
     - clock to output, max
     - 1.109 / 1.109 / +0.000
     - 0.697 / 0.698 / +0.001
     - 0.472 / 0.472 / +0.000
   * - ``s_axi_*`` outputs
     - ``reg_clk``
     - clock to output, min
     - 0.936 / 0.936 / +0.000
     - 0.594 / 0.594 / +0.000
     - 0.410 / 0.409 / -0.001

The models agree with the layout to within 0.004 ns at every corner, and 23 of
the 36 entries agree exactly. The largest differences are in the setup of the
AXI inputs, 0.003 ns at the typical and 0.004 ns at the fast corner, where
the model asks for more than the layout needs. The models of 2.2 (run 058)
agreed within 0.005 ns, those of 2.1 (run 055) within 0.002 ns, those of 2.0
(run 047) and 1.5 (run 032), compared in the same way, within 0.003 ns,
those of 1.3 (run 024) and 1.4 (run 027) within 0.002 ns, and release 1.1's
differed by up to 0.004 ns (run 016). The figures hold at one point of the
tables, zero slew at the inputs and 0.010 pF at the outputs. The model's
tables carry the arcs over the slews and loads that the top gives.

Against 2.2 (run 058) the arcs moved with the new tree. At the slow corner
``smp_*`` may settle 1.257 ns after the edge (1.151 ns in 2.2), and
``sym_ready`` 0.727 ns after it (0.619 ns). The ``s_axi_*`` inputs need
2.252 ns of setup (1.958 ns). At the slow corner they may change 0.045 ns
before the edge (0.031 ns), and the fast corner sets their hold at 0.009 ns
after the edge (0.014 ns). The latest symbol output changes 3.818 ns after
the edge (3.704 ns), and the latest change of ``bist_done`` and
``bist_fail`` comes 3.736 ns after it (3.893 ns).

Pin order
~~~~~~~~~

``mikulov_ssc_pins.txt`` is a plain table with one row for every pin shape:
port, edge, order along the edge, layer and centre in um. The order counts
every pin shape on the edge, the supply taps included, from 1 at the edge's
start. The west and east edges are counted from south to north, and the north
and south edges from west to east. For example, ``smp_q[0]`` is pin 1 of the
west edge, at y 318.78 um.

Supply report
~~~~~~~~~~~~~

``mikulov_ssc_power.txt`` gives, for the sustained workload and for the
memory BIST run at the slow corner, the power, the static drop of each rail as
measured and at 1.25 times the power, and the worst current density of every
layer and via class of each rail as a share of the LEF limit at 1.25 times
the current. The drop is judged against 2% of the supply at 1.25 times the
power and the current density against 60% of the LEF limit (*Mikulov-SSC
specification*, *Power grid*). The grid is resistive, so the static drop
scales linearly with the current, and the drop at 1.25 times the power is the
measured drop times 1.25.

``scripts/power_report.py`` writes the report from the sign-off command's
power and ir runs of the two workloads and from the current density logs of
``make layout-checks`` and ``make bist-ir``. It writes no report, and
``make handoff`` fails, when an input is missing, a figure cannot be read or a
figure is over its limit.
