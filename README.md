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

![Routed layout of run eco_closure_3, the database of release 1.1](runs/eco_closure_3.png)

## Status

The block is **not signed off**, and the only check that fails is a fault
of the tool. Release 1.1 rests on the routed database of run eco_closure_3:
the frozen RTL of commit d4eb6ae built from nothing with the flow of commit
8e879ff (run closure_3), then the ECO stage of commits 417e5d4 and 5902cff
on its routed database. `signoff run signoff/lobatse_tr.toml` on it, from
the sources of commit e727032, gives SIGNOFF OPEN (28 checks pass,
`rtl` is open), and `--release` gives SIGNOFF FAIL on `rtl` alone (run
records ECO on run closure_3 and Release 1.1). Setup, hold, clocks, slew, routing, DRC, LVS, equivalence,
gate simulation, power and static IR drop all pass. What stays open:

* rtl: a fault of the tool. The check finds no partner for cloned registers.
  It passes on closure_2's placement with the clones folded back and fails
  with them (run record RTL comparison with cloned registers), and it fails
  the same way on eco_closure_3. The cloning check's clone comparison stands
  in for it, and equivalence with the synthesized netlist passes.
* The size: 86,672 placed cells against about 50,000 first planned and
  66,723 synthesized in the corrected plan.
* `make signoff` has not run end to end in one command from a clean
  checkout. The stages of eco_closure_3 ran as separate commands in one
  fresh folder over two sessions: the flow to the routed database (about
  4.5 hours at seven to eight threads), then the ECO's repair (4 threads)
  and routing (14 threads, three attempts because the router stopped twice
  on DRT-1231, see below). One command would take about seven hours, close
  to the length of a working session, so it was not attempted.
* The crossing figures depend on the clock port drivers (see the views
  below), and sign-off's crossing slacks may be optimistic by up to 63.5 ps
  if the chip drives `clk` with a sharper edge than the SDC's `BUFx2`.

Release 1.0 (run closure_2, SIGNOFF FAIL with slack, clocks, electrical and
rtl open) is superseded. Its record stays in `runs/`.

The ECO stage times the routed database with its extracted parasitics. On
closure_3 it took the AXI clock delay chain three buffers shorter (setup on
the crossings into `clk` from -79.6 to -13.0 ps), buffered two nets for
slew on the extracted wires, and repaired setup by threshold-voltage swaps and sizing
only, with ten capture registers moved to SLVT, to +5.6 ps before routing.
Pin swaps and buffers are left out of setup repair, because on this block
their estimated wires made the slack worse than the move gained. The router
then needed four passes: the markers it finds on the routed databases of
closure_2 and closure_3 read into a new session stayed through three and
went in the fourth. Twice it
stopped with DRT-1231 on a scan enable pin, and the stage now starts it
again in a new process with that net unrouted.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8 (`bench_out_samples_per_cycle`) | signoff bench, release 1.1 |
| Sample latency | at most 11 cycles | 11, asserted by the testbench at every fill | bench runs slips, backpressure |
| Decision latency | at most 14 cycles | 11 edges to the phase register, 15 edges to `out_data` against 17 | specification, bench run decision |
| Setup at SS (889 ps, 5% OCV, extracted) | no violation | +5.2 ps; +158.8 ps at TT, +223.2 ps at FF | signoff, release 1.1 (eco_closure_3) |
| Hold (extracted) | no violation | +5.7 ps at FF, +6.7 ps at TT, +8.4 ps at SS; the same in `shift` | signoff, release 1.1 (eco_closure_3) |
| Clock slew and port skew | 60 ps, 44.5 ps | 31.8 ps; 43.8 ps | signoff, release 1.1 (eco_closure_3) |
| Size | about 50,000 placed cells (66,723 synthesized in the corrected plan) | 86,672 placed after routing, 74,656 synthesized | signoff, release 1.1 (eco_closure_3) |
| Outline | 21,077.3 um2 at most (177.822 x 118.530 um) | 21,077.2 um2; 62.9% utilization after routing | signoff, release 1.1 (eco_closure_3) |
| SLVT share | at most 25% | 11.06% of cells after routing (9,587 of 86,672), none in the clock trees | check_slvt, eco_closure_3 |
| Stage balance | within 15% of the slowest stage | sample path within 1.3%, decision path within 8.1% (routed, SS) | report_stages, eco_closure_3 |
| Cloning | no register over 24 loads after routing | 24 at most; 628 clones equal to their originals | check_cloning, eco_closure_3 |
| Scan | 15 + 1 chains | 16 chains, 6,752 flops, traced and shifted on the routed database | scan_shift, eco_closure_3 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers in judged rules, LVS pass | signoff, release 1.1 (eco_closure_3) |
| Static IR drop | 2% per rail, 3 mW per SRAM | 1.10% (7.7 mV) at 101.6 mW | signoff ir and power, release 1.1 (eco_closure_3) |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; two survivors in the verification plan | signoff mutants, release 1.1 |
| Coverage | 90% lines and branches | 97.9% lines, 95.8% branches | signoff coverage, release 1.1 |

The own checks ran on eco_closure_3's routed database with the commands of
`make routed-checks`, the stage balance with sign-off's SS parasitics. The
block is flat, so flat timing across a hierarchy does not apply.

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
share, floorplan and pins, stage balance). It runs outside CI. From the
stage times of closure_3 and eco_closure_3 it takes about seven hours at
eight threads, and it has not been run in one piece.

`make views` writes the hand-off views to `build/views` (GDS, LEF abstract,
Liberty for SS and FF, netlists with and without supply pins, SPEF, and the
SDC of `func` and `shift`) and reads each one back (`views-check`). It reads
the ECO variant's database by default. Release 1.1's views were built from
eco_closure_3's routed database with
`make views VIEWS_DIR=<folder> VIEWS_THREADS=4` in 18 minutes, and all seven
read-back checks passed (GDS, block, supply netlist, `func` and `shift` on
the SPEF, the Liberty arcs against flat timing, and the flat timing through
the SRAMs). The views are built, not committed.

The notes of release 1.0 gave setup into the SRAMs at SS as -104.2 ps,
worse than sign-off's worst. That figure came from the session of the
`arcs` check, which reads the constraints without input drivers, so `clk`
and `s_axi_aclk` switched with no slew. A new read-back check, `sram`,
times the block with the functional constraints as written and gives
-40.7 ps, the same as sign-off (run record SRAM setup figure of the
hand-off views, views rebuilt from closure_2's database with every check
passing). On eco_closure_3 the same check gives +40.7 ps into the SRAMs
and +7.8 ps out of them. It also shows a weakness of the constraints: the
`BUFx2` that the SDC puts on `clk` drives 15 fF of port net, so `clk` arrives 47.6 ps late
with a 128 ps slew while `s_axi_aclk` arrives after 4.4 ps. The chip keeps
the two clocks within 20 ps at the pins, so a sharper `clk` edge than the
model's could take back up to 63.5 ps on the crossings from `axi_clk`
into `clk`, and sign-off's crossing figures may be optimistic by that much.
On eco_closure_3 the views' session without drivers puts setup into the
SRAMs at -27.1 ps. The constraints are left as they are and the item is
listed here and in the integration notes.

Other targets: `make bench`, `make coverage`, `make mutants`, `make vectors`
(regenerates `tests/cases` from the model), `make stage-balance`, and the
flow's stages one at a time (`make -f flow/flow.mk synth floorplan place
place-repair cts regrid grt route finish gds eco correlation`, and the ECO
in its three steps `eco-repair`, `eco-route` and `eco-finish`).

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
