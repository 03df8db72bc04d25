# Lobatse-TR

Lobatse-TR is the symbol-timing recovery slice of a metro coherent optical
DSP for probabilistically shaped 64-QAM. Each cycle of its 1.125 GHz clock it
takes eight 8-bit complex samples (two polarizations, two symbols at two
samples per symbol), interpolates them to the recovered sampling instants with
16 piecewise-parabolic Farrow lanes and hands eight 10-bit samples to the
butterfly equalizer. A band-edge error on its own output and a Mueller-Muller
error on the equalizer's returned output drive a proportional-integral loop
and a 32-bit phase accumulator. It is hardened as one flat ASAP7 block with
five SRAM macros, and the chip places sixteen copies.

![Placed layout](runs/placed.png)

## Status

The block is **not signed off**. The RTL is complete at full size
(`BE_WIDTH` = 4) and passes its testbench, mutants and coverage. The flow has
reached placement with setup repair, where setup at SS is within 3 ps of the
889 ps period with estimated parasitics and ideal clocks. A first clock-tree
run (`runs/cts_trial.rst`) met setup and hold at SS and FF with placement
parasitics, and its global route has no overflow. Detailed routing, GDS and the whole `signoff` run have not been made yet,
and the design is about 50% above its planned size. Every open item stands in
`signoff/pending`.

Figures come from commit b835a79 unless a row says otherwise: the bench and
coverage from `signoff`, the layout figures from the run recorded in
`runs/placement_retimed.rst`. Later commits changed only stimulus and
documents.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8 (`bench_out_samples_per_cycle`) | bench run workload |
| Sample latency | at most 11 cycles | 11, asserted by the testbench at every fill | bench runs slips, backpressure |
| Decision latency | at most 14 cycles | 11 edges to the phase register, 15 edges to `out_data` against 17 | specification, bench run decision |
| Setup at SS (889 ps, 27 ps uncertainty, 5% OCV) | no violation | -3.0 ps after placement repair, ideal clocks | placement_retimed |
| Hold at FF | no violation | +9.9 ps after the clock tree, placement parasitics (estimate) | cts_trial |
| Size | about 50,000 placed cells | 74,484 placed, 75,253 synthesized | placement_retimed |
| Outline | 3:2, 54% starting utilization | 177.822 x 118.530 um, 54.05% | placement_retimed |
| SLVT share | at most 25% | 11.6% after placement | placement_retimed |
| Stage balance | within 15% of the slowest stage | within 5.3% placed and repaired; routed not run | placement_retimed |
| Cloning | no register over 24 loads after routing | 24 at global placement (CI at a0c8691); routed not run | CI |
| Scan | 15 + 1 chains | 16 chains, 6,714 of 6,714 flops, shift passes | placement_retimed |
| Static IR drop | 2% per rail | not run | |
| DRC, LVS, routing | clean | not run | |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 at 8208f43; survivors in doc/verification.rst | signoff mutants |
| Coverage | 90% lines and branches | 97.5% lines, 93.7% branches | signoff coverage |

The block is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs the installed `signoff` command (the sign-off judge),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog and
Python 3 with numpy. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

```
make ci
```

This runs `signoff` on the sources (lock, design, bench and mutants), checks
that the committed vectors equal the model's, runs the four-state simulation,
takes the flow through global placement, runs `signoff --early` on the placed
database and holds it to the floorplan and scan targets. `.ci/run` calls it.

Other targets: `make bench`, `make coverage`, `make vectors` (regenerates
`tests/cases` from the model), `make -f flow/flow.mk place`,
`make stage-balance`, `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the two SRAM macros, with their LEF pins |
| `tb/` | top-level testbench and the four-state simulation |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | vectors and test inputs that the project writes |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, plan, review table, verification, loop analysis, integration notes |
| `runs/` | run records and layout pictures |
