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

![Routed layout](runs/routed.png)

## Status

The block is **not signed off**. The first full pass took the RTL of commit
dc94742 from synthesis to a routed GDS with the committed flow, and the whole
`signoff` run judged it in both modes (`runs/full_pass.rst`). It routes with
no violation and passes placement, macros, grid, routing, DRC, LVS,
parasitics, corners, equivalence, the SDC checks, the bench, mutants,
coverage, gate simulation and power. It misses setup at SS by 77.3 ps and hold at FF by 24.4 ps on the
crossings between `clk` and `axi_clk`, hold in `shift` at the reset ports,
the clock slew and port skew on one leaf, four scan input buffers, the reset
crossing rule, the RTL comparison and static IR drop (3.45% against 2%).
Gate simulation and power pass. Every miss stands in `signoff/pending`
with its figure.

The timing ECO on that database (`flow/eco.tcl`, `make -f flow/flow.mk eco`,
`runs/eco.rst`) repaired setup and hold with extracted parasitics (+5.0 ps
setup at SS and +5.0 ps hold at FF, with the changed nets estimated), but its
detailed routing did not converge, so it is not part of `make signoff` yet and
no routed ECO database exists. The reset crossing is fixed in the RTL (third
synchronizer stage, commit d4eb6ae), which needs a new layout.

RTL freeze is declared at commit d4eb6ae (see below). Figures name the run
that made them: `full_pass` is the first full pass at commit e62e226 (RTL
dc94742), judged by `signoff` from the sources of commit 77b30da. The
hand-off views (`make views`) were written from that database in ten
minutes, and the own checks ran on it with `make routed-checks`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8 (`bench_out_samples_per_cycle`) | signoff bench, full_pass |
| Sample latency | at most 11 cycles | 11, asserted by the testbench at every fill | bench runs slips, backpressure |
| Decision latency | at most 14 cycles | 11 edges to the phase register, 15 edges to `out_data` against 17 | specification, bench run decision |
| Setup at SS (889 ps, 5% OCV, extracted) | no violation | -77.3 ps, 145 endpoints, TNS -4.96 ns | signoff, full_pass |
| Hold at FF (8 ps uncertainty, extracted) | no violation | -24.4 ps, 28 endpoints; shift mode -76.2 ps at SS (reset port) | signoff, full_pass |
| Clock slew and port skew | 60 ps, 44.5 ps | 98.7 ps at TT, 81.1 ps at SS on one leaf | signoff, full_pass |
| Size | about 50,000 placed cells | 81,476 placed after routing, 75,248 synthesized | signoff, full_pass |
| Outline | 3:2, 54% starting utilization | 177.822 x 118.530 um, 54.05%; 61.0% after routing | full_pass |
| SLVT share | at most 25% | 11.65% of cells, none in the clock trees | check_slvt, full_pass |
| Stage balance | within 15% of the slowest stage | sample path within 3.4%, decision path within 11.6% (routed, SS) | report_stages, full_pass |
| Cloning | no register over 24 loads after routing | 24 at most | check_cloning, full_pass |
| Scan | 15 + 1 chains | 16 chains, 6,744 of 6,744 flops, shift passes on the routed netlist | scan_shift, full_pass |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers in judged rules, LVS pass | signoff, full_pass |
| Static IR drop | 2% per rail, 3 mW per SRAM | 3.45% on VDD, 3.34% on VSS at 99.7 mW | signoff ir and power, full_pass (run again from 77b30da) |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; two survivors in doc/verification.rst | signoff mutants, d4eb6ae |
| Coverage | 90% lines and branches | 97.5% lines, 95.3% branches | signoff coverage, d4eb6ae |

The block is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit d4eb6ae with `BE_WIDTH` = 4. The outline stays
at 177.822 x 118.530 um, the die that 54% utilization of the synthesized
cells and macros gives (`doc/plan.rst`, Outline). The frozen RTL synthesizes
to 74,661 cells, which fill 53.7% of that core, and places at 76,561 standard
cells after setup repair, which met setup at SS with estimated parasitics
(from -160.0 ps; placement of the frozen RTL at four threads, not yet routed).
The routed count of the previous RTL was 81,476. Later RTL
changes need a reason from a report, a review or a failing test.

## Tools

The project needs the installed `signoff` command (the sign-off judge),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog and
Python 3 with numpy. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

```
make ci
```

This runs `signoff` on the sources (lock, design, bench, mutants and
coverage), checks that the committed vectors equal the model's, runs the
four-state simulation, takes the flow through global placement, runs
`signoff --early` on the placed database and holds it to the floorplan, scan,
cloning and SLVT targets. `.ci/run` calls it.

`make signoff` rebuilds the block from a clean checkout to GDS
(`make -f flow/flow.mk layout`), runs the
whole `signoff` with `--record`, and then the project's own checks on the
final database (`make routed-checks`: scan shift, cloning, SLVT share,
floorplan and pins, stage balance). It takes about four hours on eight
threads and runs outside CI. `make views` writes the hand-off views (GDS, LEF,
Liberty for SS and FF, netlists, SPEF and SDC) to `build/views`.

Other targets: `make bench`, `make coverage`, `make mutants`, `make vectors`
(regenerates `tests/cases` from the model), `make stage-balance`, and the
flow's stages one at a time (`make -f flow/flow.mk synth floorplan place
place-repair cts grt route finish gds eco`).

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
