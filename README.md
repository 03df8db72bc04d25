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

![Routed layout of run clean_4, the database of release 1.3](runs/clean_4.png)

## Status

The block is **not signed off**, and the only check that fails is a fault of
the tool. Release 1.3 rests on run clean_4, one `make signoff
FLOW_CORES=14 SIGNOFF_JOBS=14` from a clean checkout of commit f1396cf
(3 hours 41 minutes): the RTL with the mend of the AXI port in reset, built
from nothing to the ECO's routed database, `signoff run --record` on it, the
own checks and the views. Its `signoff` gives SIGNOFF OPEN (27 checks pass,
`rtl` is open), and `--release` on the same database gives SIGNOFF FAIL on
`rtl` alone (run records One-command run clean_4 and Release 1.3). Setup,
hold, clocks, slew, crossings, routing, DRC, LVS, equivalence, gate
simulation, power and static IR drop all pass. The figures below are
clean_4's.

The mend makes a `FREQ_OFFSET` or `STATUS` write offered during a main
reset wait until the `clk` edge that would act on it is out of reset, and
drops `bvalid` and `rvalid` at the first AXI edge that samples
`s_axi_aresetn` low. Bench run `reset_transfers` covers it. The shift
constraints time `scan_en` against its 4 ns budget, and sign-off's `shift`
mode meets it (setup +3,246.7 ps at SS, hold +17.5 ps at FF,
`make scan-en-timing` on clean_4). Six of the seven read-back checks of the
views passed inside the run. The `arcs` check failed on the new arc from
`clk` to `s_axi_awready`, because it measured that output from the `clk`
edge at 0 where timing launches it at 889 ps. Corrected in commit ae98ad9,
it passes on the same views.

What stays open:

* rtl: a fault of the tool. The check finds no partner for cloned registers.
  It passes on closure_2's placement with the clones folded back and fails
  with them (run record RTL comparison with cloned registers), and it fails
  the same way on every routed run since, clean_4 included, with signoff
  1.6d too. The cloning check's clone comparison stands in for it, and
  equivalence with the synthesized netlist passes.
* The size: 84,993 placed cells against about 50,000 first planned and
  66,723 synthesized in the corrected plan.
  Most of the growth is hold buffers, 7,774 of them in clean_4 (the plan,
  Growth from synthesis to routing).
* Hold margin: +5.0 ps at FF in `func` and +0.8 ps in `shift` (`rst_n` into
  the first synchronizer stage). Flat timing at the chip may find these
  paths short (integration notes, Open items).
* The crossing figures depend on the clock port drivers (see the views
  below), and sign-off's crossing slacks may be optimistic by up to 63.5 ps
  if the chip drives `clk` with a sharper edge than the SDC's `BUFx2`.
* Why the router loses the access points of two scan-in pins
  (`decision_stage2_band_edge[9]` and `[10]`, DRT-1231) in the ECO's
  routing is not known. The stage routes the lost nets again and restarts,
  which cost two extra attempts in clean_3 and clean_4.

Both mutant survivors are proved unobservable: the band-edge history's write
enable (run record Proof of the band-edge history mutant) and the window's
read compare (`tests/formal/window.sh`, verification plan, Mutants).

Release 1.2 (run clean_1, the RTL before the mend), release 1.1 (run
eco_closure_3) and release 1.0 (run closure_2) are superseded. Their records
stay in `runs/`.

The ECO stage times the routed database with its extracted parasitics. On
clean_4's database it took setup at SS from -63.0 to +5.5 ps and hold at FF
from -19.6 to +11.1 ps before routing, with the AXI clock delay chain
shortened, slew repaired on the extracted wires with a 10% margin, and
setup repaired by threshold-voltage swaps and sizing only. Pin swaps and
buffers are left out of setup repair, because on this block their estimated
wires made the slack worse than the move gained. It routes every
scan-enable net again from its guides. The flow marks the clock tree
dont_touch so that repair leaves it alone, and the ECO clears that before
fill and `global_connect`, which passes over dont_touch cells.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8 (`bench_out_samples_per_cycle`) | signoff bench, release 1.3 |
| Sample latency | at most 11 cycles | 11, asserted by the testbench at every fill | bench runs slips, backpressure |
| Decision latency | at most 14 cycles | 11 edges to the phase register, 15 edges to `out_data` against 17 | specification, bench run decision |
| Setup at SS (889 ps, 5% OCV, extracted) | no violation | +5.7 ps; +46.9 ps at TT, +67.5 ps at FF | signoff, release 1.3 (clean_4) |
| Hold (extracted) | no violation | `func` +5.0 ps at FF, +9.8 ps at TT, +11.6 ps at SS; `shift` +0.8 ps at FF | signoff, release 1.3 (clean_4) |
| Clock slew and port skew | 60 ps, 44.5 ps | 38.0 ps; 40.8 ps | signoff, release 1.3 (clean_4) |
| Size | about 50,000 placed cells (66,723 synthesized in the corrected plan) | 84,993 placed after routing, 75,130 synthesized | signoff, release 1.3 (clean_4) |
| Outline | 21,077.3 um2 at most (177.822 x 118.530 um) | 21,077.2 um2; 62.2% utilization after routing | signoff, release 1.3 (clean_4) |
| SLVT share | at most 25% | 11.71% of cells after routing (9,949 of 84,993), none on the clock nets | check_slvt, clean_4 |
| Stage balance | within 15% of the slowest stage | sample path within 3.4%, decision path within 2.8% (routed, SS) | report_stages, clean_4 |
| Cloning | no register over 24 loads after routing | 24 at most; 617 clones equal to their originals | check_cloning, clean_4 |
| Scan | 15 + 1 chains | 16 chains, 6,742 flops, traced and shifted on the routed database | scan_shift, clean_4 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers in judged rules, LVS pass | signoff, release 1.3 (clean_4) |
| Static IR drop | 2% per rail, 3 mW per SRAM | 1.10% (7.7 mV) at 100.7 mW | signoff ir and power, release 1.3 (clean_4) |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; both survivors are proved unobservable (verification plan, Mutants) | signoff mutants, release 1.3 (clean_4) |
| Coverage | 90% lines and branches | 97.9% lines, 95.8% branches | signoff coverage, release 1.3 (clean_4) |

The own checks ran on clean_4's routed database inside its `make signoff`
(`make routed-checks`, the stage balance with sign-off's SS parasitics). The
block is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at commit d4eb6ae with `BE_WIDTH` = 4, and has changed
since only for the mend of the AXI port in reset and the removal of the
unused `lobatse_synchronizer` module. The outline stays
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
the whole `signoff` with `--record` on the ECO's database, then the
project's own checks on it (`make routed-checks`: scan shift, cloning, SLVT
share, floorplan and pins, stage balance) and `make views` with its
read-back checks. `FLOW_CORES` sets the flow's threads (8 by default) and
`SIGNOFF_JOBS` sign-off's jobs. It runs outside CI. Run clean_4 took
3 hours 41 minutes at 14 threads from a clean checkout of commit f1396cf
(run record One-command run clean_4), and run clean_1 took 5 hours 49
minutes on the RTL before the mend.

`make views` writes the hand-off views to `build/views` (GDS, LEF abstract,
Liberty for SS and FF, netlists with and without supply pins, SPEF, and the
SDC of `func` and `shift`) and reads each one back (`views-check`). It reads
the ECO variant's database by default. Release 1.3's views were built by
run clean_4's `make signoff` in about 11 minutes at two threads. Six of the
seven read-back checks passed there (GDS, block, supply netlist, `func` and
`shift` on the SPEF, and the flat timing through the SRAMs), and the
Liberty arcs against flat timing pass with the check of commit ae98ad9 on
the same views. The views are built, not committed.

The notes of release 1.0 gave setup into the SRAMs at SS as -104.2 ps,
worse than sign-off's worst. That figure came from the session of the
`arcs` check, which reads the constraints without input drivers, so `clk`
and `s_axi_aclk` switched with no slew. A new read-back check, `sram`,
times the block with the functional constraints as written and gives
-40.7 ps, the same as sign-off (run record SRAM setup figure of the
hand-off views, views rebuilt from closure_2's database with every check
passing). On clean_4 the same check gives +119.5 ps into the SRAMs
and +13.5 ps out of them. It also shows a weakness of the constraints: the
`BUFx2` that the SDC puts on `clk` drives 15 fF of port net, so `clk` arrives 47.6 ps late
with a 128 ps slew while `s_axi_aclk` arrives after 4.4 ps. The chip keeps
the two clocks within 20 ps at the pins, so a sharper `clk` edge than the
model's could take back up to 63.5 ps on the crossings from `axi_clk`
into `clk`, and sign-off's crossing figures may be optimistic by that much.
On clean_4 the views' session without drivers puts setup into the
SRAMs at +57.0 ps (-26.9 ps on clean_1). The constraints are left as they are and the item is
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
