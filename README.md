# Mikulov-SSC

Mikulov-SSC is the symbol-stream combining demodulator of a deep-space arraying
receiver. It tracks the carrier, subcarrier and symbol timing of eight antennas
in one time-shared pipeline, aligns their soft symbols in one SRAM FIFO per
antenna and hands the weighted sum to the decoder. The block `mikulov_ssc` is
built in IHP SG13G2 with about 32,000 standard cells, ten 256x32 two-port
SRAMs, full scan in eight chains and a March C- memory BIST, from
SystemVerilog RTL to a routed GDS and its hand-off views. Spare cell groups
and a metal revision register let a later fix be made on the metal layers
alone. Releases 2.0 to 2.3 run core_clk at 160 MHz (6.25 ns) and reg_clk
at 80 MHz, on base layers of their own with 1.5's function, outline and pins,
and their layouts also time at 140 MHz. Release 2.1 takes 2.0's function at
less power, release 2.2 mends its FIFO limit and its alignment under a
leading antenna, and release 2.3 keeps a decoder stall beside such an
antenna from losing symbols early. Releases 1.0 to 1.5 run at 140 MHz (core_clk 7.142 ns).

![Routed layout of release 2.3](runs/layout.png)

![Spare groups of release 2.3](runs/spares.png)

## Releases

Release 2.3 is built from commit ba67680 (run 060). It is 2.2's function
with the alignment mended in a decoder stall, on new base layers with 2.2's
outline, pins, pin order and supply taps. Each FIFO flags an antenna whose
last word arrived 256 or more indices past k, and such a FIFO puts the array
under pressure only once every steady FIFO is full, so a stall beside an
antenna that leads by more than a FIFO's capacity, or whose symbol loop runs
fast, loses no symbol before the other FIFOs fill (*Mikulov-SSC
specification*, *FIFOs and alignment*). REVISION reads 0x00002300. The
layout is placement draw 11 of nineteen (run 059), with two cells of the
tracking pipeline sized up in place on the routed layout by the flow's
resize stage (`flow/eco_resize.txt`), which closes the one path that missed
the setup goal. It signs off with SIGNOFF PASS in every mode, 45.88 mW at
the workload and 54.99 mW in BIST (goals 46.1 and 55.1 mW), setup 0.336 ns
and hold 0.0095 ns. `signoff run --release` passes (29 checks). It is
not signed off with nothing open: the project's own clock check misses the
skew bound with derates (0.732 ns against 0.6 ns), which stands in the
pending list. The commits after ba67680 add lint waivers, records and
documents; none is an input of the layout.
*Mikulov-SSC release notes*, *Release 2.3*, say what changed, what the chip
team must update and what is open.

Release 2.2 is built from commit b32de04 (run 058). It is 2.1's function with
two faults of the FIFOs and the alignment mended, on new base layers with
2.1's outline, pins, pin order and supply taps. A word that reaches a FIFO
holding 256 words is dropped and counted in LATE_COUNT, so a FIFO can no
longer run over. An antenna that leads the others by more than a FIFO's
capacity no longer drags the read index: the array is put under pressure by
a full FIFO whose head is k, which readies only a lagging antenna's empty
FIFO, and any empty FIFO is ready only when most FIFOs are full
(*Mikulov-SSC specification*, *FIFOs and alignment*). At 9 and 10 contexts,
which no release is built with, the combiner's sum is wide enough, the
bubble window is seven slots and WEIGHT and the overrun registers show
antennas 0 to 7 alone. REVISION reads 0x00002200. It signs off with SIGNOFF
PASS in every mode, 45.64 mW at the workload and 54.73 mW in BIST (goals
46.1 and 55.1 mW), setup 0.363 ns and hold 0.030 ns, in placement draw 4 of
five (run 057). `signoff run --release` passes (29 checks), as the
sign-off command leaves the project's own rows of the pending list to the
project. It is not signed off with nothing open: the project's own clock
check misses the skew bound with derates (0.782 ns against 0.6 ns), which
stands in the pending list. The commits after b32de04 up to e540f8b add
records and documents and run the model tests eight at a time, and 2.3's
work starts at 818488d.
*Mikulov-SSC release notes*, *Release 2.2*, say what changed, what the chip
team must update and what is open.

Release 2.1 is built from commit 0af75d7 (run 055). It is 2.0's function,
outline, pins, pin order and supply taps on new base layers that recover the
power at its causes (run 052): a port clock gate on each SRAM port's read
flag ahead of its four lane gates, so that the clock branch along the
macro's edge is quiet between reads; one clock gate a stage on the tracking
pipeline's fields that seldom change, opened only when one of them takes a
new value; the flow's slew bound on the data paths alone, so that the tree
is built to the library's limit, with the trunk's rule down to the tree's
first branch; the read lanes clocked 0.35 ns after their macro; and the
repair after global route estimating vias at the kit's resistance. REVISION
reads 0x00002100. It signs off with SIGNOFF PASS in every mode, 45.17 mW at
the workload and 54.28 mW in BIST (goals 46.1 and 55.1 mW), setup 0.380 ns
and hold 0.021 ns, and `signoff run --release` passes (29 checks). It is not
signed off with nothing open: the project's own clock check misses the skew
bound with derates (0.774 ns against 0.6 ns), which stands in the pending
list. A first cut at e7a070b (run 054) was superseded: its tree's top ran without
the trunk's rule and a `reg_clk` spare flop left its window. The commits
after 0af75d7 up to 9a9b9f6 add records and documents only, and 2.2's work
starts at 5d944a0.
*Mikulov-SSC release notes*, *Release 2.1*, say what changed, what the chip
team must update and what is open.

Release 2.0 is built from commit e2486d4 (run 047). Two earlier cuts are
superseded: 0a010cd (run 039) missed the `reg_clk` spare flops' bound, which
the flow has met since by joining their gates through inverters (run 041),
and 13b12c1 (run 044) kept the hold repair's padding at endpoints that
already met its margin, which the flow now leaves out (runs 045 and 046).
The commits after e2486d4 up to 02e0cf3 add records and documents and change
no input of the layout stages, and 2.1's work starts at 909cc1f. It is the
160 MHz speed grade: the read capture flops
stand under their macro's DOUT pins behind one clock gate a byte lane,
the macros lead the flops by 0.30 ns, the loop engine, SNR estimator, mixer,
NCO sums and FIFO count are retimed inside their modules, the output buffer
is a four-word ring so that `sym_ready` reaches no data word, and the BIST
collar compares by byte lane a cycle later (runs 035 and 038). REVISION reads
0x00002000. It signs off with setup 0.327 ns in every mode and every check
passing but the power goals, which are listed as pending. The project's own
clock check misses the skew bound with derates (open items below).
*Mikulov-SSC release notes*, *Release 2.0*, say what changed, what the chip
team and software must update and what is open.

Release 1.5 is built from commit 655ae9a (run 032), and run 034 built the same
commit again for the kit's whole DRC deck. The commits after it up to 3989be9
add its records, its documents and `make hold-cells`, and 2.0's work starts at
ab4ba3b. It is 1.4's function on new base layers, with WEIGHT_HOLD in `rtl/`
and `tb/` and REVISION 0x00001500, and it fixes what 1.4's metal change could
not: the crossings' hold padding, the revision tie outputs kept free, the
`reg_clk` spare flops bounded, and the spares laid afresh (runs 029 and 031).
*Mikulov-SSC release notes*, *Release 1.5*, say what changed and what is open.

Release 1.4 is built from commit acab9dc (run 027), and the commits after it
add only its records and documents and take the build's folder names out of
the mask list's and the spare picture's headers. It adds CONTROL[1]
WEIGHT_HOLD, which keeps the SNR estimator from writing new weights while set,
and reads REVISION as 0x00001301 (*Mikulov-SSC interface*, *Mikulov-SSC
specification*, *Weight hold* and *Release 1.4 metal change*). It is a
metal-only change on 1.3's routed database, made from seven of 1.3's spare
cells with no cell added, removed, moved or resized and only the change's own
23 nets routed (run 026), so every mask below Metal1 is 1.3's. The RTL and
testbench changes are patches on 1.3's sources (`eco/rtl.patch`,
`eco/testbench.patch`), so at acab9dc `rtl/` and `tb/` are 1.3's, and its
`make signoff` builds 1.3's layout, checks it against run 024's by digest and
makes the ECO on it (`eco/eco.mk`). The bench checks the hold bit for bit
against the model (run 025).

Release 1.3 is built from commit 7be8595 (run 024), and the commits after it
add only its records, documents and comments. It is a new layout of 1.2's
function on 1.2's outline, pins, pin order and supply taps, with 120 groups of
spare cells (1,824 cells within 150 um of every logic cell) and a REVISION
register (0x0F4) whose eight metal revision bits each come from a tie-high and
tie-low pair that a metal-only change can restrap (*Mikulov-SSC
specification*, *Spare cells* and *Revision register*). ID reads 0x4D530208,
for the register map's version 2. The testbench closes the gaps that run
019's mutant draws showed, and found no fault in 1.2 (run 020). The spares
cost about 1 mW, and the workload takes 39.9 mW.

Release 1.2 is built from commit 1f3ca4f (run 019), and the commits after it
add only its records, documents and comments. It is a new layout of the same
function that takes 39.1 mW at the sustained workload, 36% less than 1.1's
60.8 mW. Register groups that load only on events now sit behind 134 clock
gates (48 in 1.1), and the context file's write data is zeroed outside each
antenna's own writes (*Mikulov-SSC specification*, *Clock gating and data
isolation*). The outline, the pins and pin order and the supply taps are
1.1's. Run 017 breaks 1.1's power down and run 018 records the fixes.

Release 1.1 is built from commit 48f0986 (run 016). It changes one reset
value: LOOP_GAINS resets to 0x706060, with which every loop locks on the
nominal signal, in place of 1.0's 0xA8C6B5, which the host had to overwrite.
It was made as an ECO on 1.0's routed database, with the RTL and testbench
changes as patches. From release 1.2 on, both patches are part of `rtl/` and
`tb/`, and the ECO stage has left the build.

Release 1.0 is built from commit 916ce01 (run 014). *Mikulov-SSC release
notes* say what each release contains, what the chip team must update and
what is open.

Each release is rebuilt and signed off from a clean checkout of its commit:

| Release | Commit | Command | Hand-off views |
|---|---|---|---|
| 2.3 | ba67680 | `make signoff` | `build/handoff` |
| 2.2 | b32de04 | `make signoff` | `build/handoff` |
| 2.1 | 0af75d7 | `make signoff` | `build/handoff` |
| 2.0 | e2486d4 | `make signoff` | `build/handoff` |
| 1.5 | 655ae9a | `make signoff` | `build/handoff` |
| 1.4 | acab9dc | `make signoff` (1.3's layout, then the ECO on it) | `build/handoff/1.4` |
| 1.3 | 7be8595 | `make signoff` | `build/handoff` |
| 1.2 | 1f3ca4f | `make signoff` | `build/handoff` |
| 1.1 | 48f0986 | `make signoff` (1.0's layout, then the ECO on it) | `build/handoff/1.1` |
| 1.0 | 916ce01 | `make signoff` | `build/handoff` |

At 1.4's commit, `make signoff-1.3` signs off the 1.3 layout that its ECO
starts from. On main, `make handoff` builds what chip integration takes into
`build/handoff`: the GDS, the final netlist, the abstract, the SDC of each
mode, Liberty models of the func mode and SPEF at three corners, the pin
order, the supply report (IR and EM), the spare-cell map and the models timed
against the flat layout. 1.4's folder adds the ECO's change list
(`mikulov_ssc_changes.txt`), the mask list against 1.3's GDS
(`mikulov_ssc_masks.txt`) and a picture of the spare groups with the spares in
use (`mikulov_ssc_spares.png`), and its spare-cell map marks the spares in
use. *Mikulov-SSC integration notes*, *Hand-off views*, lists each file with
its use.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with OCV unless named. Each
column names its release run and commit. Run 032's build of 1.5 was lost before its
whole DRC deck had finished, so run 034 built 655ae9a again, with sign-off
figures equal to run 032's, and the 1.5 figures marked run 034 come from
that build. The records of these and of the runs before them are in `runs/`.

| Target | Required | 2.3, run 060, ba67680 | 2.2, run 058, b32de04 | 2.1, run 055, 0af75d7 | 2.0, run 047, e2486d4 | 1.5, run 032, 655ae9a | 1.4, run 027, acab9dc | 1.3, run 024, 7be8595 | 1.2, run 019, 1f3ca4f | 1.1, run 016, 48f0986 | 1.0, run 014, 916ce01 | Source |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Throughput at 8 samples per symbol, 8 antennas | 2,100 ksym/s per antenna (2.0 to 2.3: 2,400) | 2,502 ksym/s | 2,502 ksym/s | 2,502 ksym/s | 2,502 ksym/s | 2,190 ksym/s (2,502 at 6.25 ns) | 2,190 ksym/s | 2,190 ksym/s | 2,190 ksym/s | 2,190 ksym/s, also with the loop settings at reset | 2,190 ksym/s, no overrun | testbench `+test=workload`, `+test=regs` |
| Power, workload run | 1.2: at most 51.7 mW (15% below 1.1); 1.3 to 1.5: at most 40.3 mW (3% above 1.2); 2.0 to 2.3: at most 46.1 mW | 45.9 mW, within the goal of 46.1 mW | 45.6 mW, within the goal of 46.1 mW | 45.2 mW, within the goal of 46.1 mW | 48.7 mW, over the 2.0 goal of 46.1 mW (pending) | 40.2 mW | 39.9 mW | 39.9 mW | 39.1 mW | as 1.0 | 60.8 mW | sign-off power, goal power_mw |
| Power, memory BIST run | 1.2: at most 1.1's 67.3 mW; 1.3 to 1.5: at most 48.2 mW; 2.0 to 2.3: at most 55.1 mW | 55.0 mW, within the goal of 55.1 mW | 54.7 mW, within the goal of 55.1 mW | 54.3 mW, within the goal of 55.1 mW | 57.8 mW, over the 2.0 goal of 55.1 mW (pending) | 47.9 mW | 47.6 mW | 47.6 mW | 46.8 mW | as 1.0 | 67.3 mW | sign-off power, goal power_mw |
| Standard cells (logic and flops, CONTEXT_COUNT 8) | about 32,000 | 39,426 after synthesis, 37,513 logic cells and flops, and 1,935 spare cells | 39,249 after synthesis, 37,310 logic cells and flops, and 1,956 spare cells | 39,117 after synthesis, 37,199 logic cells and flops, and 1,875 spare cells | 38,858 after synthesis, 36,915 logic cells and flops, and 1,935 spare cells | 1.3's kinds, 37,492 after synthesis, and 1,860 spare cells | 1.3's, with 7 spares in use | 35,564, and 1,824 spare cells | 35,511, with 3,256 isolation gates | 32,366 and 26 ECO inverters | 32,366 | synthesis |
| Setup slack, every mode, core_clk 7.142 ns and reg_clk 14.284 ns (2.0 to 2.3: 6.25 and 12.5 ns) | 0 ns or more (1.2 to 1.5: 0.357 ns; 2.0 to 2.3: 0.313 ns) | 0.336 ns (func, capture, mbist) at 6.25 ns, goal 0.313 ns, after two in-place resizes; 1.228 ns at 7.142 ns | 0.363 ns (func, capture, mbist) at 6.25 ns, goal 0.313 ns; 1.255 ns at 7.142 ns | 0.380 ns (func, capture, mbist) at 6.25 ns, goal 0.313 ns; 1.272 ns at 7.142 ns | 0.327 ns (func, capture, mbist) at 6.25 ns, goal 0.313 ns; 1.219 ns at 7.142 ns | 0.740 ns (func, capture, mbist) | 0.513 ns (capture), 0.616 ns (func, mbist) | 0.516 ns (capture), 0.619 ns (func, mbist) | 0.599 ns (func, capture, mbist) | 0.719 ns (capture), 0.821 ns (func, mbist) | 0.719 ns (capture), 0.824 ns (func, mbist) | sign-off, goal setup_slack_ns |
| Hold slack, slow and fast corner, every mode | 0 ns or more | 0.0095 ns (fast) | 0.030 ns (fast) | 0.021 ns (fast) | 0.032 ns (fast) | 0.057 ns (fast) | 0.054 ns (fast) | 0.054 ns (fast) | 0.046 ns (fast) | 0.050 ns (fast) | 0.050 ns (fast) | sign-off |
| core_clk insertion delay | at most 3.0 ns | 2.057 to 2.593 ns | 1.954 to 2.550 ns | 2.033 to 2.613 ns | 1.931 to 2.428 ns | up to 2.330 ns | up to 2.114 ns | up to 2.114 ns | 1.825 to 2.219 ns | as 1.0 | 1.652 to 2.070 ns | flow clock report |
| core_clk skew over all sinks, macro clock pins included | at most 0.6 ns (1.2 to 1.5: 0.575 ns with derates; 2.0 to 2.3: 0.6 ns with derates too) | 0.536 ns; 0.732 ns with derates, over 0.6 ns (open, pending row) | 0.595 ns; 0.782 ns with derates, over 0.6 ns (open, pending row) | 0.581 ns; 0.774 ns with derates, over 0.6 ns (open) | 0.497 ns; 0.680 ns with derates, over 0.6 ns (open) | 0.322 ns (0.513 ns with derates), spare flops included | 0.395 ns (0.558 ns with derates), the hold flop a live sink | 0.395 ns (0.558 ns with derates), spare flops included | 0.393 ns (0.567 ns with derates) | as 1.0 | 0.417 ns (0.575 ns with derates) | flow clock report, own clock check |
| Clock trunk width, port to first buffer level | twice the minimum on every segment | 0.40 um on every segment of the six trunk nets, spacing rule 0.42 um | 0.40 um on every segment of the six trunk nets, spacing rule 0.42 um | 0.40 um on every segment of the eight trunk nets (the six of the trunk and the tree's first two), spacing rule 0.42 um | 0.40 um on every trunk segment, spacing rule 0.42 um | 0.40 um on all 72 segments of the six trunk nets, spacing rule 0.42 um, 13 pin access patches not judged (run 034) | as 1.3 | 0.40 um on all 62 segments of the six trunk nets, spacing rule 0.42 um | 0.40 um on all 49 segments of the seven trunk nets, spacing rule 0.42 um | as 1.0 | 0.40 um (minimum 0.20 um) on all 83 segments of the six trunk nets, spacing rule 0.42 um | own clock check |
| Static drop per rail at 1.25 times peak power | at most 2% | 0.50% (0.40% at the workload's own power); 0.58% at the BIST run's activity | 0.54% (0.43% at the workload's own power); 0.61% at the BIST run's activity | 0.50% (0.40% at the workload's own power); 0.57% at the BIST run's activity | 0.55% (0.44% at the workload's own power); 0.62% at the BIST run's activity | 0.46% (0.36% at the workload's own power); 0.52% at the BIST run's activity | 0.45% (0.36% at the workload's own power); 0.51% at the BIST run's activity | 0.45% (0.36% at the workload's own power); 0.51% at the BIST run's activity | 0.43% (0.34% at the workload's own power); 0.49% at the BIST run's activity | as 1.0 | 0.63% (0.51% at the workload's own power, against the sign-off limit of 1.6%); 0.68% at the BIST run's activity | sign-off ir and own current check |
| Current density, every grid segment and via, 1.25 times peak | below 60% of the LEF limit | worst 25.1% (Metal5), 30.6% at the BIST run's activity | worst 36.0% (a 0.185 um piece of a Metal1 VSS rail), 24.8% on Metal5; 36.0% and 30.3% at the BIST run's activity | worst 24.6% (Metal5), 30.1% at the BIST run's activity | worst 26.5% (Metal5), 32.0% at the BIST run's activity | worst 21.5% (Metal5), 26.0% at the BIST run's activity | worst 21.8%, 26.1% at the BIST run's activity | worst 21.8% (Metal1 rail), 26.1% at the BIST run's activity (Metal5 strap) | worst 20.9% (Metal5 strap), 25.4% at the BIST run's activity | as 1.0 | worst 33.3% of the LEF limit (Metal5 strap), 37.2% at the BIST run's activity | own current check |
| Scan chains | 8, balanced within 5% | 8 chains of 1,296 or 1,297 flops | 8 chains of 1,295 or 1,296 flops | 8 chains of 1,292 or 1,293 flops | 8 chains of 1,291 or 1,292 flops | 8 chains of 1,267 or 1,268 flops | 1.3's chains, flushed through the ECO's netlist; the hold flop off them | 8 chains of 1,268 or 1,269 flops, no spare on a chain | 8 chains of 1,267 or 1,268 flops | as 1.0, shifting through the ECO's netlist | 8 chains of 1,262 or 1,263 flops | own scan shift |
| Spare groups within reach of every logic cell | within 150 um | 128 groups, worst 135.0 um | 129 groups, worst 133.8 um | 124 groups, worst 133.7 um | 128 groups, worst 133.7 um | 123 groups, worst 133.9 um | 120 groups, worst 134.5 um; 1,329 free gates and flops within 134.5 um | 120 groups, worst 134.5 um | none | none | none | own floorplan check |
| Spare cells | at least 1.5% of the logic cells and flops | 1,935 cells, of which 1,418 gates and flops (2.83%) | 1,956 cells, of which 1,433 gates and flops (2.85%) | 1,875 cells, of which 1,374 gates and flops (2.75%) | 1,935 cells, of which 1,418 gates and flops (2.87%) | 1,860 cells, of which 1,363 gates and flops (3.07%) | 7 used, 1,329 free gates and flops (2.97%) | 1,824 cells, of which 1,336 gates and flops (2.98%) | none | none | none | own floorplan check |
| Memory BIST on the final netlist | passes | passes (gatesim) | passes (gatesim) | passes (gatesim) | passes (gatesim), 10,248 cycles | passes | passes, and reports every faulty macro | passes, and reports every faulty macro | passes | passes | passes | sign-off gatesim |
| Utilization at RTL freeze | 53% of a 1.5:1 core | as 1.0; 57.9% after routing (58% allowed) | as 1.0; 57.9% after routing (58% allowed) | as 1.0; 57.8% after routing (58% allowed) | as 1.0; 57.1% after routing (the floorplan check allows 58% from 2.0, 56% before) | as 1.0, 55.4% after routing (56.1% with the spares) | as 1.3 | as 1.0, 55.5% after routing (56.2% with the spares) | as 1.0, 55.3% after routing | as 1.0 (the outline is kept) | die 2,352.96 x 1,568.70 um (3,691,088 um2), 55.8% after routing | sign-off, own floorplan check |
| Line and branch coverage | 90% | 99.6% and 98.3% | 99.6% and 98.3% | 99.6% and 98.3% | 99.6% and 98.2% | 99.4% and 98.2% (run 034) | 99.4% and 98.2% | 99.4% and 98.0% | 99.3% and 97.8% | 99.3% and 97.8% | 99.3% and 97.8% | sign-off |
| DRC, the kit's main and extra rules | no marker | no marker over 862 rules (the whole deck on the release build) | no marker over 862 rules (the whole deck on the release build) | no marker over 862 rules (the whole deck on the release build) | no marker (the whole deck on the release build) | 0 markers over 862 rules (run 034, on 655ae9a rebuilt) | 0 markers over 862 rules | 0 markers over 862 rules | 0 markers over 862 rules | 0 markers over 862 rules | 0 markers over 862 rules | whole DRC deck |
| Release bars | nothing open | SIGNOFF PASS (29 checks), but the own clock check's skew with derates is a pending row: not signed off with nothing open | SIGNOFF PASS (29 checks), but the own clock check's skew with derates is a pending row: not signed off with nothing open | SIGNOFF PASS (29 checks), but the own clock check's skew with derates is open: not signed off with nothing open | SIGNOFF FAIL on the power goals alone (28 checks pass) | SIGNOFF PASS with no pending row (29 checks) | SIGNOFF PASS with no pending row (31 checks) | SIGNOFF PASS with no pending row | SIGNOFF PASS with no pending row | SIGNOFF PASS with no pending row | SIGNOFF PASS with no pending row | `signoff run --release` |
| Pins, pin order and abstract against the released views | unchanged | pin order, outline, pin shapes and obstructions equal to 2.2's; antenna figures of 180 of 186 pins differ | pin order, outline, pin shapes and obstructions equal to 2.1's; antenna figures of 181 of 186 pins differ | pin order, outline, pin shapes and obstructions equal to 2.0's; antenna figures of 184 of 186 pins differ | pin order, outline, pin shapes and obstructions equal to 1.5's; antenna figures of 185 of 186 pins differ | pin order, outline, pin shapes and obstructions equal to 1.4's; antenna figures of 185 of 186 pins differ | pin order, abstract and antenna figures equal to 1.3's (LEF byte for byte) | pin order and abstract geometry equal to 1.2's; antenna figures of 181 of 186 pins differ | pin order and abstract geometry equal to 1.1's; antenna figures of 177 of 186 pins differ | as 1.0 | none | `make compare-views` |
| Hand-off timing models against the flat layout | none | within 0.004 ns at every corner | within 0.005 ns at every corner | within 0.002 ns at every corner | within 0.003 ns at every corner | within 0.003 ns at every corner | within 0.002 ns at every corner | within 0.002 ns at every corner | within 0.001 ns at every corner | within 0.004 ns at every corner | within 0.004 ns at every corner | hand-off comparison |
| Metal-only change | 1.4: no cell added, removed, moved or resized; no net but the change's rerouted; no layer below Metal1 changed | trial METAL 1 on 2.3's layout, never released: 0 cells changed; 1 net rerouted; Metal2, Via1, Via2 and Metal3 changed | trial METAL 1 on 2.2's layout, never released: 0 cells changed; 1 net rerouted; Metal2, Via1, Via2 and Metal3 changed | trial METAL 1 on 2.1's layout, never released: 0 cells changed; 1 net rerouted; Metal2, Via1, Via2 and Metal3 changed | trial METAL 1 on 2.0's layout, never released: 0 cells changed; 1 net rerouted; Metal2 and Via1 changed (Metal2, Via1, Via2 and Metal3 on run 040's layout) | - | 0 cells changed; 22 nets rerouted, the change's own; Metal1 to Metal5 and Via1 to Via4 changed, no other layer | - | - | 26 cells added in filler gaps, 68 nets rerouted | - | sign-off frozen, own wiring comparison, mask list |

## Open items

Release 2.3 leaves these open (runs 059 and 060):

- Skew with derates: 0.732 ns against 0.6 ns (0.536 ns without derates), a
  row of `signoff/pending` under the own clock check's key
  (`clockcheck.skew_with_derates`), so the block is not signed off with
  nothing open. The reads need the macros 0.30 ns ahead of the flops, and
  the lanes also end up to 0.05 ns past the latest register behind their
  port gates. Four trials in 2.0 (runs 035 and 038) and two in 2.1 (trials
  t9 and t12, run 052) did not meet it. The own clock check reports it as
  OPEN and fails on any other miss.
- No placement draw of 2.3's netlist meets every goal and check by itself.
  Of nineteen draws, draw 11 alone passes the own checks and the power goal
  and misses the setup goal by 0.003 ns at one path, which the resize stage
  closes (`flow/eco_resize.txt`, two cells). The list names synthesis's
  instances and holds for this netlist and draw alone, so a later change
  must be judged over several draws and given a list of its own, or none
  (run 059). The other draws failed on the spare reach (cells that the tree
  and the repairs add after the spare step, up to 223 um from every group,
  in seven draws), a strapped revision tie's output covered on Metal2 by
  another net (four), the skew over all sinks (seven), the utilization
  bound (four), the `reg_clk` spare window (three), hold (one), the power
  goal or the setup goal. The release draw's margins are thin: hold
  0.0095 ns at FIFO 4's write address, and power 0.11 mW under the BIST goal
  and 0.22 mW under the workload goal.
- With two steady antennas one full FIFO is not a majority, so a slow
  antenna then holds the other back (*FIFOs and alignment*).
- At the tree stage some read capture lanes end up to 0.076 ns past the
  latest other register, more than the 0.05 ns that a lane's delay cell may
  leave, so the tree itself put them there; this was not traced. The skew
  over all sinks stays within 0.6 ns (integration notes, *Clocks*).
- A fault of the FIFO's arrival term in `fifo_empty` passes the held bench:
  no set drives a word into the cycle in which the alignment could act
  without it under the new rule. The three bench fault tests are strict
  expected failures.
- The pipeline's held-field gates save power only while the antennas agree
  on their counts, as at the locked workload. With one antenna dropped (the
  timeout run) 2.1 took 41.72 mW against 2.0's 44.99 mW, but a pass whose
  antennas' symbol counts drift apart was not simulated (design review
  RV21-1).
- A fault that leaves the soft shift out of the S2 gate's enable passes the
  held bench and the unit benches; only `make gate-proof` catches it (run
  051).
- The flow's own final report reads setup about 0.05 ns below sign-off,
  because its extraction gives 4% more capacitance (run 049).
- Utilization after routing is 57.9%, within the 58% that the floorplan
  check allows from 2.0 on; four of nineteen draws of 2.3's netlist reached
  58.0% or more.
- The bench fault test `taken_held` fails, and stays in as an expected
  failure, because the held bench cannot drive it. Its record on the output
  ring (the word shown before, not reset and not cleared by a flush) could
  only matter after a flush of a single cycle. Run 050 proves on the whole
  block's RTL that every flush lasts at least four cycles, and that with the
  fault the record equals the release RTL's in every cycle out of reset and
  flush. The memory unit bench's ring proof fails on the fault, and the held
  bench fails on `taken_held_run_low`, the form that 1.5's fault took.
- `make check` takes about 24 minutes on an idle machine, 14 of them in
  the model tests at eight at a time, past its 20-minute aim (a clean-clone
  run of the CI script at 1aec90a).

Release 2.3 closed these items of 2.2:

- A decoder stall beside an antenna that leads by more than a FIFO's
  capacity, or whose symbol loop runs fast, started the discards before the
  other FIFOs were full (design review RV22-4, RV23-1 and RV23-2). The
  alignment bench's stall scenarios now pass (`stall_lead`, `stall_far_lead`,
  `stall_fast`, `stall_lead_257`, `stall_all_ahead`), and `stall_lead_200`
  holds the early discards of a lead within a FIFO's capacity as they were.
- The thin margins of 2.2's draw 4 belong to 2.2's layout, which 2.3
  replaces.

Release 2.2 closed these items of 2.1:

- A FIFO could take a 257th word and wrap, losing 256 symbols uncounted, when
  an antenna led by more than about 320 symbols; the write filter now drops
  and counts a word at a full FIFO (held bench, `full_fifo` set).
- An antenna leading by more than a FIFO's capacity dragged k, so that the
  aligned antennas were dropped as late and, after a correction, nothing
  was output; they now go on being combined (held bench, `far_ahead` set,
  and the alignment unit bench).
- At 9 and 10 contexts the combiner's sum wrapped, slots 8 or 9 cycles after
  their antenna's last slot became bubbles, and WEIGHT[0], WEIGHT[1] and
  OVERRUN_HI showed antennas 8 and 9 (block bench at 8, 9 and 10 contexts,
  `tests/unit/contexts`).
- The skew with derates now stands in the pending list, so the release gate
  no longer reads "nothing open".
- Placement draw 3 of 2.1, 0.0007 ns short of the setup goal, belongs to 2.1's
  layout, which 2.2 replaces.

Release 2.1 closed these items of 2.0:

- The power goals: 48.7 and 57.8 mW became 45.17 and 54.28 mW (run 052).
- The flow's final report against sign-off on the same layout (0.292 against
  0.327 ns): the flow's SPEF had a tenth of the kit's via resistance and its
  own constraints leave `scan_en` free. The final extraction takes the kit's
  vias and the final layout is timed in each sign-off mode (run 049).
- The SRAM reads in placement draws 2 and 3: both were routed and signed off
  for slack (run 053); draw 3 is listed above.
- `taken_held`'s harmlessness is proved, no longer only reasoned (run 050).
- A placement draw could stop the flow on a scan enable net over the fanout
  limit after the repair (FLW-0054); such nets are now split (run 053).
- `runs/runs.csv` held three runs twice; a test now fails on a repeated run.

Release 2.0 closed these items of 1.5:

- The hold padding at the register file's D pins came from the repair after
  global route, which also padded endpoints that met its 0.1 ns margin, up to
  about 0.2 ns of slack (runs 042 and 045). The repair now pads only the
  endpoints that miss the margin: 3 cells are left there instead of 265, and
  652 in the design instead of 977, with hold met at every corner (runs 046
  and 047).
- A trial strap has been routed on 2.0's routed database, by metal alone
  (runs 040 and 047, design review RV5-6).
- The `reg_clk` spare flops arrive among that clock's registers through
  inverters of their own on the tree's inverted nets (run 041).

Release 1.5 closed these items of 1.4 and earlier:

- WEIGHT_HOLD is part of `rtl/` and `tb/`.
- The bench checks a dropped and readmitted antenna against the model bit for
  bit, with the hold set and clear (run 028).
- The crossings' hold padding sits in front of each request register's own
  short paths, so the reset flag's path into SHIFTS no longer carries the
  delay cells that 1.3 and 1.4 had on the shared logic (runs 024 and 029).
- Both tie outputs of every revision pair are kept free of other nets up to
  Metal3 by routing blockages, and the floorplan check fails on a covered pin
  (run 029, design review RV5-6).
- The spares are laid afresh, 123 groups with every spare free, so group
  059's lack of a free flop is gone, and the `reg_clk` spare flops are held
  within 0.05 ns of that clock's registers (runs 029 and 031).
- The design review's RV5-1 to RV5-6 are settled.

Closed in 1.4: WEIGHT_HOLD, specified, modelled, tested and made on the metal
layers alone from 1.3's spare cells; METAL_REVISION 1; the interface states
the core edge at which a register write takes effect, and the RUN-cleared
test rests on that alone (run 025); the design review of the change (EC4-1 to
EC4-4), whose findings led to the hand-drawn revision strap and to the hold
flop's scan enable.

Closed in 1.3: spare cells and a metal revision for a metal-only fix; the
testbench's known gaps (run 020), with every survivor of run 019 that a test
at the ports can catch now caught (the FIFO read side's read-to-issue term,
RUN in the sample input, and the BIST select terms of every collar against
faulty macros); the unit benches run in `make check`; the setup figure's
fall from 0.784 to 0.599 ns in 1.2 is traced (run 021: the placement draw,
not the pins); two syntheses of one commit give one netlist (run 022).

Still open from earlier releases:

- The held testbench's two-state build passes a revision bit that reads X or
  Z. Only `make bench-four-state` and the control bench's four-state run
  catch it (design review RV6-S1).
- Past eight contexts antennas 8 and 9 share the INDEX_OFFSET entries of
  antennas 0 and 1 and have no WEIGHT or OVERRUN entry (design review RV6-S2
  and RV22-6). Every release is built with eight.
- The prover could not pair the registers of 1.4's netlist with the patched
  RTL directly, so that change is proved in two steps through the
  resynthesis of the patched RTL (run 026).
- The mutant survivors that no test at the ports can catch stand in run 020
  with their reasons: lost resets of registers written before any read, the
  output buffer's capture gate held open, and four mutants shown to change
  no output (the restart flag among them).
- The setup slack and the power depend on the placement draw. Release 2.1
  was signed off for slack in three draws (run 053), 2.2 for slack, power
  and clocks in five (run 057), and 2.3's nineteen draws were held to the
  own checks first (run 059).
- The abstract's antenna figures follow the block's inner wiring: 2.3's
  differ from 2.2's at 180 of its 186 signal pins. The chip's antenna check
  must read 2.3's abstract.
- The thinnest margins of 2.3 are hold at the fast corner (0.0095 ns), the
  BIST power (54.99 mW against 55.1 mW) and utilization (57.9% against
  58%); the skew with derates is over its bound.
- The 3,256 isolation gates' enable stuck-at-1 faults (design review PR-9)
  and the spare cells' pins are untestable by scan, to be counted as such in
  chip-level fault coverage (integration notes).
- Density is a chip-level check after the chip's fill and was not run. The
  SRAMs are the kit's black boxes to DRC and LVS.
- The sign-off equivalence of RTL and netlist rests on random simulation for
  a few compare points: 128 of 33,576 in 1.5 (run 034), the combiner's pair
  sums, the mixer's products and the SNR estimator's squared mean.
  In 2.3 the next states of 90 of 10,369 registers rest on it (64 random
  runs of 20,000 cycles, no difference; run 060).
- The routine sign-off configuration leaves the kit's extra DRC rules out,
  which add about half an hour. `signoff/mikulov_ssc_fulldeck.toml` runs
  them, and did so on every released layout.

Items that 2.0 closed and this list carried until 2.1: the 6.25 ns survey
(release 2.0 runs at 6.25 ns), 1.5's growth of hold padding (runs 042, 045
and 046), a strap routed on a released database (runs 040 and 047, and run
055 on 2.1's), run 021's fixes (the read capture at the macro and the
compact loop engine, runs 035 and 038), 1.5's thinnest margins and 1.5's
antenna figures (restated above for 2.1).

## Building and checking

The project needs the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at
`$FLOW_HOME`, Verilator, Python 3 with pytest (and pytest-xdist, with which
the model tests run eight at a time), and the `signoff` command, which is the
project's sign-off. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, lint, the unit benches, the function sign-off checks (bench, coverage and mutants), the flow through placement with its gate, equivalence, early sign-off and floorplan check |
| `make unit` | the unit benches of `tests/unit` (control side, memory side, tracking cluster, top-level smoke test, byte strobes at 8, 9 and 10 contexts, the whole block at 8, 9 and 10 contexts, complex mixer, loop engine, and the alignment under leading, lagging and slow antennas) and the control bench again in four states, about two and a half minutes from an empty build folder |
| `make bench` | the testbench's twelve runs of `tb/runs.txt` at the core clock period `BENCH_PERIOD_NS` (6.25 ns unless given) |
| `make bench-four-state` | the same runs in the four-state simulator, where a bit that nothing drives reads X or Z instead of 0 (about 6 s) |
| `make gate-proof` | the clock-gated pipeline and SRAM wrapper proved equal to release 2.0's RTL of each unit at every output, from reset and with `scan_en` low, in `build/gate_proof` (about 8 s, run 051) |
| `make gate-activity` | the testbench's runs and the tracking unit bench's sets again, with counters bound into the gated units, and a table of how often each clock gate opens and each field behind it changes, in `build/gate_activity` (about 90 s, run 051) |
| `make flush-proof` | the output buffer's flush proved to last at least four core cycles on the whole block's RTL, and `taken_held`'s record proved equal to the release RTL's out of reset and flush, each proof also seen to fail on its bad input (run 050) |
| `make synth` | synthesis into `build/synth` |
| `make pnr-final` | layout to the final GDS, parasitics and timing reports, with the resizes of `flow/eco_resize.txt` on the routed layout (`ECO_RESIZE_LIST=/dev/null` for another netlist or draw) |
| `make handoff` | hand-off views from a clean checkout, synthesis included, in `build/handoff`: GDS, LEF, netlist, SDC per mode, SPEF and Liberty per corner, pin order, supply report, spare-cell map and its picture, models against flat timing |
| `make margins` | worst setup and hold path of each path class in every mode, from the last sign-off run |
| `make hold-cells` | the hold padding of the final layout by the endpoints that each delay cell serves, at the fast corner in func mode, in `build/hold_cells` (`HOLD_LAYOUT`, `HOLD_STAGE` and `HOLD_MODE` choose another layout, stage or mode) |
| `make hold-trace` | hold at the register file's padded pins timed with the fast corner alone, the slow corner alone and both, on the global route stage and on that stage rebuilt up to its repair, in `build/hold_trace` (`TRACE_LAYOUT` names another build's results) |
| `make hold-cascade` | after `make hold-trace`, the repair's hold pass on the stage that it rebuilt, whole, at half the margin, one fix per call and with no slack kept in hand at endpoints that meet the margin, each new cell listed with the slack of the pins it reaches (run 045) |
| `make timing-compare` | setup at the slow corner of the final layout stepped from the flow's own reading to sign-off's (sign-off's extraction, spare enables tied, func constraints, clocks propagated and the SPEF read again), each step's worst path and its endpoints against sign-off's, in `build/timing_compare` (`COMPARE_LAYOUT` and `COMPARE_SIGNOFF` name another build's results and sign-off folders, run 049) |
| `make power-breakdown` | power by unit, by group, by activity and by cause (clock network parts, free-running and gated registers, macros by pin, repair and hold cells, logic by unit, SRAM reads) from the last sign-off run, with the memory BIST run beside it and an earlier release's run if `POWER_EARLIER_RUN` and `POWER_EARLIER_DESIGN` name it, in `build/power/breakdown.txt`, and the free-running registers that hold in most cycles in `build/power/candidates.txt` |
| `make compare-views VIEWS_EARLIER=DIR` | the pin order, outline and pin shapes against those of an earlier release's hand-off folder, with changed obstructions and antenna figures listed |
| `make metal-trial` | a trial metal revision, never released: revision bit 0's strap moved to its tie-high on the routed database of `METAL_BASE` (the base layout unless given; `METAL_BASE_REPORTS`, `METAL_BASE_SYNTH` and `METAL_RTL_COMMIT` name its spare report, synthesis and commit), routed alone into the `metal1` variant and held to the start by the wiring comparison, the mask list, the routed revision check (a miss that the start already has is carried over), equivalence with `METAL_STRAPS` 8'h01 and sign-off's frozen, DRC and LVS checks (`signoff/mikulov_ssc_metal_trial.toml`), in `build/metal_trial` |
| `make signoff` | everything from a clean checkout: the layout, its hand-off views, the whole sign-off run (`signoff/mikulov_ssc.toml`), the project's own checks and the path classes |
| `make signoff-140mhz` | the timing checks of the sign-off command on the final layout at the 140 MHz grade (core_clk 7.142 ns, reg_clk 14.284 ns, shift at 50 ns), from `signoff/mikulov_ssc_140mhz.toml`, into `build/signoff/mikulov_ssc_140mhz`, with the worst setup and hold slack of each mode and corner |
| `signoff run signoff/mikulov_ssc_fulldeck.toml --only drc --out build/signoff/fulldeck` | the kit's whole DRC deck, main and extra rules, on the routed layout (about 30 minutes) |

`build/` holds every result and is never committed. Each stage is redone
when the contents of its inputs change: the layout stages through a file of
the checksums of the scripts and settings that each reads (`tests/flow_sums`
shows that newer dates alone remake nothing).

A unit bench exits with an error when any of its checks fails. The model
tests include a run of each bench on RTL with a deliberate fault from
`tests/cases/unit_faults`, which that bench must fail.

## Documents

- *Mikulov-SSC specification*: function, units, memories, clocks, resets,
  modes, floorplan, clock structure and power grid.
- *Mikulov-SSC interface*: ports, registers, and the outcome wherever two
  requests meet.
- *Mikulov-SSC integration notes*: pins, supply taps, clocks, port budgets,
  test modes, programming and hand-off views.
- *Mikulov-SSC release notes*: what each release contains and leaves open.
- *Design review*: every review finding with its test or run.
- `runs/`: the table of runs and a record of each run that decided something.
