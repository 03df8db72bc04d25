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

![Routed layout of run closure_2, the database of release 1.0](runs/routed.png)

## Status

The block is **not signed off**. Release 1.0 is issued with open items. It
rests on the routed database of run closure_2 (the frozen RTL of commit
d4eb6ae through the flow of commit 9905128, continued from the clock-tree
database of run closure_1 with the grid built again), judged by
`signoff run signoff/lobatse_tr.toml --release` from the sources of commit
e9e0294 (run record Release 1.0). The verdict is SIGNOFF FAIL: 25 checks
pass, among them routing, DRC, LVS, equivalence, gate simulation, power,
static IR drop (1.10% against 2%), crossings and clock slew, and the four
that fail are all in `signoff/pending`:

* slack: setup at SS on the crossings from `axi_clk` into `clk` (-84.2 ps)
  and hold at FF on the reverse crossings (-20.8 ps), because the global-route
  estimate puts the `clk` tree 107 ps later than extraction (the plan,
  Correlation and margins), and hold in `shift` from `s_axi_aresetn`
  (-66.5 ps);
* clocks: port skew at one of 929 port registers (49.4 ps against 44.45);
* electrical: slew on 21 scan enable pins of cloned registers (333 ps
  against 320);
* rtl: a fault of the tool. The check finds no partner for cloned registers.
  It passes on the same run's placement with the clones folded back, and
  fails with them (run record RTL comparison with cloned registers). The
  cloning check's clone comparison stands in for it, and equivalence with
  the synthesized netlist passes.

The size is open too: 86,715 placed cells against about 50,000 first
planned and 66,723 synthesized in the corrected plan.

The ECO stage (`flow/eco.tcl`, the last stage of `make -f flow/flow.mk
layout`) now also repairs slew on the extracted wires, gives an early port
register a clock buffer of its own and repairs hold from the reset ports. On
closure_2 it met every flow target before routing (setup +5.7 ps at SS, hold
+7.8 ps at FF), but its detailed routing did not converge: 117 M1 and about
207 M2 spacing markers stayed through every iteration, and the run was
stopped (run record ECO on run closure_2). The router finds the same markers
on closure_2's routed database with no edit at all, so they come from
routing a routed database again, not from the ECO's changes. No ECO
database and no sign-off of one exist.

`make signoff` has not been run end to end in one command from a clean
checkout. A clean build of the current flow (run closure_3, the stages run
as two commands in a fresh folder) routed with no violation. `signoff` on
its routed database (before the ECO) passes the clocks (port skew 44.1 ps)
and hold in `shift` (+7.8 ps), which closure_2 missed, and still misses
setup on the crossings (-79.6 ps at SS), hold at FF (-9.7 ps) and the scan
enable slew (348 ps on 15 pins). Its ECO repaired setup to -23.2 ps and hold
to +11.0 ps at FF before routing, and its routing was still running at the
stop. It is not the release database, because its views and release run
did not fit in this session.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8 (`bench_out_samples_per_cycle`) | signoff bench, release 1.0 |
| Sample latency | at most 11 cycles | 11, asserted by the testbench at every fill | bench runs slips, backpressure |
| Decision latency | at most 14 cycles | 11 edges to the phase register, 15 edges to `out_data` against 17 | specification, bench run decision |
| Setup at SS (889 ps, 5% OCV, extracted) | no violation | -84.2 ps, 147 endpoints, TNS -6.12 ns | signoff, release 1.0 (closure_2) |
| Hold at FF (8 ps uncertainty, extracted) | no violation | -20.8 ps, 23 endpoints; shift -66.5 ps at SS | signoff, release 1.0 (closure_2) |
| Clock slew and port skew | 60 ps, 44.5 ps | 38.8 ps; 49.4 ps at one port register | signoff, release 1.0 (closure_2) |
| Size | about 50,000 placed cells (66,723 synthesized in the corrected plan) | 86,715 placed after routing, 74,656 synthesized | signoff, release 1.0 (closure_2) |
| Outline | 21,077.3 um2 at most (177.822 x 118.530 um) | 21,077.2 um2; 63.0% utilization after routing | signoff, release 1.0 (closure_2) |
| SLVT share | at most 25% | 11.36% of cells after routing (9,852 of 86,715), none in the clock trees | check_slvt, closure_2 routed |
| Stage balance | within 15% of the slowest stage | sample path within 1.8%, decision path within 10.5% (routed, SS) | report_stages, closure_2 routed |
| Cloning | no register over 24 loads after routing | 24 at most; 628 clones equal to their originals | check_cloning, closure_2 routed |
| Scan | 15 + 1 chains | 16 chains, 6,752 flops, traced on the routed database | scan_shift, closure_2 routed |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers in judged rules, LVS pass | signoff, release 1.0 (closure_2) |
| Static IR drop | 2% per rail, 3 mW per SRAM | 1.10% (7.7 mV) at 101.6 mW | signoff ir and power, release 1.0 (closure_2) |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; two survivors in the verification plan | signoff mutants, release 1.0 |
| Coverage | 90% lines and branches | 97.9% lines, 95.8% branches | signoff coverage, release 1.0 |

The own checks ran on closure_2's routed database with `make routed-checks`
(run record Release 1.0). The block is flat, so flat timing across a
hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit d4eb6ae with `BE_WIDTH` = 4. The outline stays
at 177.822 x 118.530 um (the plan, Outline), now a locked goal. The
frozen RTL synthesizes to 74,661 cells. Synthesis now keeps the RTL's
register names through flattening (`flow/synth_names.tcl`).

The size was first planned at about 50,000 placed cells. The bottom-up
derivation of the four units above their estimates (the plan, Size)
corrects the plan to 66,723 synthesized cells. The measured counts are 74,661
synthesized, 76,561 placed after setup repair at the freeze, and 86,715
placed after routing in run closure_2. The derivation found 1,502 window
cells that serve no function. They stay in the frozen RTL, because the
closure layout had started when they were found.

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

`make signoff` rebuilds the block from a clean checkout to GDS and the ECO
(`make -f flow/flow.mk layout`, whose last stage is the ECO variant), runs
the whole `signoff` with `--record` on the ECO's database, and then the
project's own checks on it (`make routed-checks`: scan shift, cloning, SLVT
share, floorplan and pins, stage balance). It takes about five hours on ten
threads and runs outside CI.

`make views` writes the hand-off views to `build/views` (GDS, LEF abstract,
Liberty for SS and FF, netlists with and without supply pins, SPEF, and the
SDC of `func` and `shift`) and reads each one back (`views-check`). It reads
the ECO variant's database by default. Release 1.0's views were built from
closure_2's routed database with
`make views VIEWS_RESULTS=<closure_2 results> VIEWS_DIR=<folder>` in 24
minutes at two threads, and all six read-back checks passed (GDS, block,
supply netlist, `func` and `shift` on the SPEF, and the Liberty arcs against
flat timing). The views are built, not committed.

The notes of release 1.0 gave setup into the SRAMs at SS as -104.2 ps,
worse than sign-off's worst. That figure came from the session of the
`arcs` check, which reads the constraints without input drivers, so `clk`
and `s_axi_aclk` switched with no slew. A new read-back check, `sram`,
times the block with the functional constraints as written and gives
-40.7 ps, the same as sign-off (run record SRAM setup figure of the
hand-off views, views rebuilt from closure_2's database with every check
passing). It also shows a weakness of the constraints: the `BUFx2` that the
SDC puts on `clk` drives 15 fF of port net, so `clk` arrives 47.6 ps late
with a 128 ps slew while `s_axi_aclk` arrives after 4.4 ps. The chip keeps
the two clocks within 20 ps at the pins, so a sharper `clk` edge than the
model's could take back up to 63.5 ps on the crossings from `axi_clk`
into `clk`, and sign-off's crossing figures may be optimistic by that much.
The constraints are left as they are and the item is listed here.

Other targets: `make bench`, `make coverage`, `make mutants`, `make vectors`
(regenerates `tests/cases` from the model), `make stage-balance`, and the
flow's stages one at a time (`make -f flow/flow.mk synth floorplan place
place-repair cts regrid grt route finish gds eco correlation`).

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
