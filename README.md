# Mikulov-SSC

Mikulov-SSC is the symbol-stream combining demodulator of a deep-space arraying
receiver. It tracks the carrier, subcarrier and symbol timing of eight antennas
in one time-shared pipeline, aligns their soft symbols in one SRAM FIFO per
antenna and hands the weighted sum to the decoder. The block `mikulov_ssc` is
built in IHP SG13G2 at 140 MHz, with about 32,000 standard cells, ten 256x32
two-port SRAMs, full scan in eight chains and a March C- memory BIST, from
SystemVerilog RTL to a routed GDS and its hand-off views.

![Routed layout of release 1.0](runs/layout.png)

## Release 1.0

Release 1.0 is built from commit 916ce01, and the commits after it add only
its records, documents and comments. Its figures come from run 014, `make
signoff` on a clean checkout of that commit: the whole sign-off run passes in all four
modes (`SIGNOFF PASS`), and so do the release bars of `signoff run --release`,
with nothing pending, the kit's whole DRC deck with its extra rules, and every
check of the project's own. The RTL is frozen (*Mikulov-SSC specification*,
*RTL freeze*). *Mikulov-SSC release notes* say what 1.0 contains and leaves
open.

`make handoff` builds what chip integration takes into `build/handoff`: the
GDS, the final netlist, the abstract, the SDC of each mode, Liberty models of
the func mode and SPEF at three corners, the pin order, the supply report (IR
and EM) and the models timed against the flat layout. *Mikulov-SSC integration
notes*, *Hand-off views*, lists each file with its use.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with OCV unless named. Run
014 is the release run of 1.0 at commit 916ce01; its record, and those of the
runs before it, are in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Throughput at 8 samples per symbol, 8 antennas | 2,100 ksym/s per antenna | 2,190 ksym/s, no overrun | testbench `+test=workload`, run 014 |
| Standard cells (logic and flops, CONTEXT_COUNT 8) | about 32,000 | 32,366 | synthesis, run 014 |
| Setup slack, core_clk 7.142 ns and reg_clk 14.284 ns, every mode | 0 ns or more | 0.719 ns (capture), 0.824 ns (func, mbist) | sign-off, run 014 |
| Hold slack, slow and fast corner, every mode | 0 ns or more | 0.050 ns (fast) | sign-off, run 014 |
| core_clk insertion delay | at most 3.0 ns | 1.652 to 2.070 ns | flow clock report, run 014 |
| core_clk skew over all sinks, macro clock pins included | at most 0.6 ns | 0.417 ns (0.575 ns with derates) | flow clock report, run 014 |
| Clock trunk width, port to first buffer level | twice the minimum on every segment | 0.40 um (minimum 0.20 um) on all 83 segments of the six trunk nets, spacing rule 0.42 um | own clock check, run 014 |
| Static drop per rail at 1.25 times peak power | at most 2% | 0.63% (0.51% at the workload's own power, against the sign-off limit of 1.6%); 0.68% at the BIST run's activity | sign-off ir and own current check, run 014 |
| Current density, every grid segment and via, 1.25 times peak | below 60% of the LEF limit | worst 33.3% of the LEF limit (Metal5 strap), 37.2% at the BIST run's activity | own current check, run 014 |
| Scan chains | 8, balanced within 5% | 8 chains of 1,262 or 1,263 flops | own scan shift, run 014 |
| Memory BIST on the final netlist | passes | passes | sign-off gatesim, run 014 |
| Utilization at RTL freeze | 53% of a 1.5:1 core | die 2,352.96 x 1,568.70 um (3,691,088 um2), 55.8% after routing | sign-off, run 014 |
| Line and branch coverage | 90% | 99.3% and 97.8% | sign-off, run 014 |
| Power, workload run | none | 60.8 mW (67.3 mW in BIST) | sign-off, run 014 |
| DRC, the kit's main and extra rules | no marker | 0 markers over 862 rules | whole DRC deck, run 014 |
| Release bars | nothing open | SIGNOFF PASS with no pending row | `signoff run --release`, run 014 |
| Hand-off timing models against the flat layout | none | within 0.004 ns at every corner | hand-off comparison, run 014 |

## Open items

- The thinnest margins are hold at the fast corner (0.050 ns, on scan chain
  links between clock-gated branches) and the skew with derates (0.575 ns
  against 0.6 ns). Run 013 tried a wider hold repair margin and a smaller
  macro lead, and neither widened one without narrowing the other.
- The testbench catches the FIFO arrival-filter fault only in FIFO 3, where
  its set keeps antennas in step. The mutant draw with seed 3 sits at its bar
  (26 of 30). The survivors are argued equivalent in runs 011 and 014.
- Density is a chip-level check after the chip's fill and was not run. The
  SRAMs are the kit's black boxes to DRC and LVS.
- The sign-off equivalence of RTL and netlist rests on random simulation for
  127 of 33,453 compare points.
- The routine sign-off configuration leaves the kit's extra DRC rules out,
  which add about half an hour. `signoff/mikulov_ssc_fulldeck.toml` runs them,
  and did so on the released layout.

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
| `make signoff` | everything from a clean checkout to the GDS, the hand-off, the whole sign-off run, the project's own checks and the path classes |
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
