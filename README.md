# Mikulov-SSC

Mikulov-SSC is the symbol-stream combining demodulator of a deep-space arraying
receiver. It tracks the carrier, subcarrier and symbol timing of eight antennas
in one time-shared pipeline, aligns their soft symbols in one SRAM FIFO per
antenna and hands the weighted sum to the decoder. The block `mikulov_ssc` is
built in IHP SG13G2 at 140 MHz, with about 32,000 standard cells, ten 256x32
two-port SRAMs, full scan in eight chains and a March C- memory BIST, from
SystemVerilog RTL to a routed GDS and its hand-off views.

![Routed layout of release 1.1](runs/layout.png)

## Releases

Head is the work in progress on release 1.2, a new layout of the same
function that must take at least 15% less power at the sustained workload.
It is not signed off yet. Release 1.1 is the last signed-off release, and its
figures below are those that 1.2 is measured against.

Release 1.1 is built from commit 48f0986 (run 016). It changes one reset
value: LOOP_GAINS resets to 0x706060, with which every loop locks on the
nominal signal, in place of 1.0's 0xA8C6B5, which the host had to overwrite.
It was made as an ECO on 1.0's routed database, with the RTL and testbench
changes as patches. Head has both patches folded into `rtl/` and `tb/`, so
the ECO stage and its patches have left the build.

Release 1.0 is built from commit 916ce01 (run 014). *Mikulov-SSC release
notes* say what each release contains, what the chip team must update and
what is open.

Each release is rebuilt and signed off from a clean checkout of its commit:

| Release | Commit | Command | Hand-off views |
|---|---|---|---|
| 1.0 | 916ce01 | `make signoff` | `build/handoff` |
| 1.1 | 48f0986 | `make signoff` (1.0's layout, then the ECO on it) | `build/handoff/1.1` |

`make handoff` builds what chip integration takes into `build/handoff`: the
GDS, the final netlist, the abstract, the SDC of each mode, Liberty models of
the func mode and SPEF at three corners, the pin order, the supply report (IR
and EM) and the models timed against the flat layout. *Mikulov-SSC integration
notes*, *Hand-off views*, lists each file with its use.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with OCV unless named. Run 014
is the release run of 1.0 and run 016 that of 1.1, whose ECO is recorded in
run 015. The records of these and of the runs before them are in `runs/`.
Where 1.1 gives the figure of 1.0 the column says so.

| Target | Required | 1.0, run 014 | 1.1, run 016 | Source |
|---|---|---|---|---|
| Throughput at 8 samples per symbol, 8 antennas | 2,100 ksym/s per antenna | 2,190 ksym/s, no overrun | 2,190 ksym/s, also with the loop settings at reset | testbench `+test=workload` (1.1 also `+test=regs`) |
| Standard cells (logic and flops, CONTEXT_COUNT 8) | about 32,000 | 32,366 | 32,366 and 26 ECO inverters | synthesis; ECO record |
| Setup slack, core_clk 7.142 ns and reg_clk 14.284 ns, every mode | 0 ns or more | 0.719 ns (capture), 0.824 ns (func, mbist) | 0.719 ns (capture), 0.821 ns (func, mbist) | sign-off |
| Hold slack, slow and fast corner, every mode | 0 ns or more | 0.050 ns (fast) | 0.050 ns (fast) | sign-off |
| core_clk insertion delay | at most 3.0 ns | 1.652 to 2.070 ns | as 1.0 (2.070 ns) | flow clock report |
| core_clk skew over all sinks, macro clock pins included | at most 0.6 ns | 0.417 ns (0.575 ns with derates) | as 1.0 | flow clock report |
| Clock trunk width, port to first buffer level | twice the minimum on every segment | 0.40 um (minimum 0.20 um) on all 83 segments of the six trunk nets, spacing rule 0.42 um | as 1.0 | own clock check |
| Static drop per rail at 1.25 times peak power | at most 2% | 0.63% (0.51% at the workload's own power, against the sign-off limit of 1.6%); 0.68% at the BIST run's activity | as 1.0 | sign-off ir and own current check |
| Current density, every grid segment and via, 1.25 times peak | below 60% of the LEF limit | worst 33.3% of the LEF limit (Metal5 strap), 37.2% at the BIST run's activity | as 1.0 | own current check |
| Scan chains | 8, balanced within 5% | 8 chains of 1,262 or 1,263 flops | as 1.0, shifting through the ECO's netlist | own scan shift |
| Memory BIST on the final netlist | passes | passes | passes | sign-off gatesim |
| Utilization at RTL freeze | 53% of a 1.5:1 core | die 2,352.96 x 1,568.70 um (3,691,088 um2), 55.8% after routing | as 1.0 (the outline is kept) | sign-off |
| Line and branch coverage | 90% | 99.3% and 97.8% | 99.3% and 97.8% | sign-off |
| Power, workload run | none | 60.8 mW (67.3 mW in BIST) | as 1.0 | sign-off |
| DRC, the kit's main and extra rules | no marker | 0 markers over 862 rules | 0 markers over 862 rules | whole DRC deck |
| Release bars | nothing open | SIGNOFF PASS with no pending row | SIGNOFF PASS with no pending row | `signoff run --release` |
| Change against the released layout | the change's own cells and nets | none | 26 cells added, none removed or moved, 68 nets rerouted | sign-off frozen check and goals |
| Hand-off timing models against the flat layout | none | within 0.004 ns at every corner | within 0.004 ns at every corner | hand-off comparison |

## Open items

Closed in 1.1: the host no longer has to program LOOP_GAINS after reset; the
testbench's ahead set now exposes the FIFO arrival-filter fault in every FIFO
(patches on FIFOs 0, 3 and 7 show it); the lower output slack of the own
timing against sign-off is traced to how the two timers read the reference
register's clock under derates (run 015, integration notes).

Still open:

- The thinnest margins are hold at the fast corner (0.050 ns, on scan chain
  links between clock-gated branches) and the skew with derates (0.575 ns
  against 0.6 ns). Run 013 tried a wider hold repair margin and a smaller
  macro lead, and neither widened one without narrowing the other.
- The mutant draws with seeds 2 and 3 (run 014: 27 and 26 of 30, the latter
  at its bar) were not repeated after the ahead set changed. The default
  draw passes for both releases.
- In the ECO, the router laid 8 nets again that the change does not touch,
  the clock root among them (one via moved at a trunk buffer's pin). The
  nets_rerouted goal counts them, and run 015 names each.
- Density is a chip-level check after the chip's fill and was not run. The
  SRAMs are the kit's black boxes to DRC and LVS.
- The sign-off equivalence of RTL and netlist rests on random simulation for
  127 of 33,453 compare points, in both releases.
- The routine sign-off configurations leave the kit's extra DRC rules out,
  which add about half an hour. `signoff/mikulov_ssc_fulldeck.toml` runs them, and did so on the
  released layouts.

## Building and checking

The project needs the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at
`$FLOW_HOME`, Verilator, Python 3 with pytest, and the `signoff` command, which
is the project's sign-off. The synthesis, layout, simulation and equivalence
tools, their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make check` | the test command: model tests, lint, the function sign-off checks, the flow through placement with its gate, equivalence, early sign-off and floorplan check |
| `make synth` | synthesis into `build/synth` |
| `make pnr-final` | layout to the final GDS, parasitics and timing reports |
| `make handoff` | hand-off views in `build/handoff` from a clean checkout, synthesis included: GDS, LEF, netlist, SDC per mode, SPEF and Liberty per corner, pin order, supply report, models against flat timing |
| `make margins` | worst setup and hold path of each path class in every mode, from the last sign-off run |
| `make signoff` | everything from a clean checkout: the layout to its GDS and hand-off views, the whole sign-off run, the project's own checks and the path classes |
| `signoff run signoff/mikulov_ssc_fulldeck.toml --only drc --out build/signoff/fulldeck` | the kit's whole DRC deck, main and extra rules, on the routed layout (about 30 minutes) |

`build/` holds every result and is never committed. Each stage is redone
when the contents of its inputs change.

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
