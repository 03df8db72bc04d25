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

![Routed layout of run clean_1, the database of release 1.2](runs/clean_1.png)

## Status

The block is **not signed off**. The RTL now carries the mend of the AXI
port in reset (commits 8cf42bf to 825396b): a `FREQ_OFFSET` or `STATUS`
write offered during a main reset waits until the `clk` edge that would act
on it is out of reset, and `bvalid` and `rvalid` fall at the first AXI edge
that samples `s_axi_aresetn` low. The shift constraints now time `scan_en`
against its 4 ns budget. Bench run `reset_transfers` covers the mend, and
all twelve runs, the mutants and the coverage pass on it. No layout of this
RTL has reached a routed database yet (run record Layouts of the mended AXI
port). The main reset look-ahead's path to `awready` has about 130 ps, and
it was brought to a single library gate. On that netlist the repair after
the clock tree swapped three tree buffers above the phase gate to SLVT,
which left the decision path at -80.3 ps. The flow now keeps repair off the
tree (commit 31ca687). The same tree then repairs to -7.5 ps, and global
route ends at -2.3 ps with 0 overflow, `awready` at +16.0 ps. Run clean_3, one `make signoff` from a clean
checkout of commit 5c1da6b, then routed the mended RTL with 0 violations
(sign-off setup +2.9 ps, hold +1.2 ps), but its sign-off fails on the
supply pins of the dont_touch clock-tree cells (`grid`, `ir`), a misnamed
crossing entry (`crossings`, corrected since) and six scan-enable slews of
323.1 ps against 320 ps (`electrical`), and two read-back checks of its
views fail (run record One-command run clean_3). The flow fixes for these
have not been run. So every layout figure below, and the sign-off results
described here, belong to the RTL before the mend.

Before the mend, the only check that failed was a fault
of the tool. Release 1.2 rests on run clean_1, the first `make signoff` in
one command from a clean checkout (`make signoff FLOW_CORES=14
SIGNOFF_JOBS=14`, 5 hours 49 minutes): the frozen RTL of commit d4eb6ae
built from nothing to the ECO's routed database, `signoff run --record` on
it, the own checks and the views. Its `signoff` gives SIGNOFF OPEN (27
checks pass, `rtl` is open, `record` wrote the figures), and `--release`
on the same database gives SIGNOFF FAIL on `rtl` alone (run records
One-command run clean_1 and Release 1.2). Setup, hold, clocks, slew,
routing, DRC, LVS, equivalence, gate simulation, power and static IR drop
all pass. The routed database before the ECO is bit for bit that of run
closure_3.

Run clean_1 ran on commit a1105fe, which was lost with its machine before
it landed. Its flow change is commit fec8406. Run clean_2, one `make
signoff` from a clean checkout of fec8406 on a new machine, rebuilt the
routed database before the ECO and the ECO's routed database bit for bit
(run record One-command run clean_2). Its sign-off gave SIGNOFF OPEN with
the same 27 checks passing and the same figures, and the own checks and
views, started by hand beside it on the same database, passed. The figures below are
clean_1's, and they belong to the database that commit fec8406 builds.

What stays open:

* The layout of the mended RTL: no routed database, so no sign-off, own
  checks or views of the current RTL, and the figure of `scan_en` against
  its budget comes only from the clock-tree database of commit 825396b
  (setup with at least 3.2 ns to spare, hold -9.8 ps before the flow
  constraints gave repair a minimum delay on `scan_en`).
* rtl: a fault of the tool. The check finds no partner for cloned registers.
  It passes on closure_2's placement with the clones folded back and fails
  with them (run record RTL comparison with cloned registers), and it fails
  the same way on eco_closure_3 and clean_1, with signoff 1.6d too. The
  cloning check's clone comparison stands in for it, and equivalence with
  the synthesized netlist passes.
* The size: 86,672 placed cells against about 50,000 first planned and
  66,723 synthesized in the corrected plan.
  Most of the growth is 8,248 hold buffers, 3,724 of them on scan-in
  connections (the plan, Growth from synthesis to routing).
* One surviving mutant, in the window's read compare, has neither a test
  that catches it nor a proof (verification plan, Mutants). The other
  survivor, the band-edge history's write enable, is proved unobservable
  (run record Proof of the band-edge history mutant).
* The crossing figures depend on the clock port drivers (see the views
  below), and sign-off's crossing slacks may be optimistic by up to 63.5 ps
  if the chip drives `clk` with a sharper edge than the SDC's `BUFx2`.
* Why the router loses the access points of stored scan-enable wires
  (DRT-1231) is not known. The ECO now routes those nets anew, and the
  restart stays for any other net.

Release 1.1 (run eco_closure_3, the same flow run as separate commands) and
release 1.0 (run closure_2) are superseded. Their records stay in `runs/`.

The ECO stage times the routed database with its extracted parasitics. On
closure_3's database it took the AXI clock delay chain three buffers shorter
(setup on the crossings into `clk` from -79.6 to -13.0 ps), buffered two
nets for slew on the extracted wires, and repaired setup by
threshold-voltage swaps and sizing only, with ten capture registers moved to
SLVT, to +5.6 ps before routing. Pin swaps and buffers are left out of setup
repair, because on this block their estimated wires made the slack worse
than the move gained. The router needs four passes: the markers it finds on
a routed database read into a new session stay through three and go in the
fourth. It stopped twice with DRT-1231 on scan-enable pins in run
eco_closure_3, so the stage now routes every scan-enable net again from its
guides, and in clean_1 it routed in one attempt with 0 violations.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 samples per cycle | 8 (`bench_out_samples_per_cycle`) | signoff bench, release 1.2 |
| Sample latency | at most 11 cycles | 11, asserted by the testbench at every fill | bench runs slips, backpressure |
| Decision latency | at most 14 cycles | 11 edges to the phase register, 15 edges to `out_data` against 17 | specification, bench run decision |
| Setup at SS (889 ps, 5% OCV, extracted) | no violation | +4.7 ps; +158.9 ps at TT, +223.3 ps at FF | signoff, release 1.2 (clean_1) |
| Hold (extracted) | no violation | +5.6 ps at FF, +6.6 ps at TT, +5.3 ps at SS; the same in `shift` | signoff, release 1.2 (clean_1) |
| Clock slew and port skew | 60 ps, 44.5 ps | 31.9 ps; 44.0 ps | signoff, release 1.2 (clean_1) |
| Size | about 50,000 placed cells (66,723 synthesized in the corrected plan) | 86,672 placed after routing, 74,656 synthesized | signoff, release 1.2 (clean_1) |
| Outline | 21,077.3 um2 at most (177.822 x 118.530 um) | 21,077.2 um2; 62.9% utilization after routing | signoff, release 1.2 (clean_1) |
| SLVT share | at most 25% | 11.06% of cells after routing (9,587 of 86,672), none in the clock trees | check_slvt, clean_1 |
| Stage balance | within 15% of the slowest stage | sample path within 1.5%, decision path within 8.4% (routed, SS) | report_stages, clean_1 |
| Cloning | no register over 24 loads after routing | 24 at most; 628 clones equal to their originals | check_cloning, clean_1 |
| Scan | 15 + 1 chains | 16 chains, 6,752 flops, traced and shifted on the routed database | scan_shift, clean_1 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC markers in judged rules, LVS pass | signoff, release 1.2 (clean_1) |
| Static IR drop | 2% per rail, 3 mW per SRAM | 1.10% (7.7 mV) at 101.6 mW | signoff ir and power, release 1.2 (clean_1) |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; the history survivor is proved unobservable, the window survivor is open (verification plan, Mutants) | signoff mutants, release 1.2, and again on commit 825396b |
| Coverage | 90% lines and branches | 97.9% lines, 95.8% branches | signoff coverage, release 1.2, and again on commit 825396b |

The own checks ran on clean_1's routed database inside its `make signoff`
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
`SIGNOFF_JOBS` sign-off's jobs. It runs outside CI. Run clean_1 took
5 hours 49 minutes at 14 threads from a clean checkout of commit a1105fe, whose
flow change landed as commit fec8406 (run record One-command run clean_1); at eight threads the stage times of
closure_3 give about seven hours.

`make views` writes the hand-off views to `build/views` (GDS, LEF abstract,
Liberty for SS and FF, netlists with and without supply pins, SPEF, and the
SDC of `func` and `shift`) and reads each one back (`views-check`). It reads
the ECO variant's database by default. Release 1.2's views were built by
run clean_1's `make signoff` in 21 minutes at two threads, and all seven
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
passing). On clean_1 the same check gives +40.9 ps into the SRAMs
and +7.1 ps out of them. It also shows a weakness of the constraints: the
`BUFx2` that the SDC puts on `clk` drives 15 fF of port net, so `clk` arrives 47.6 ps late
with a 128 ps slew while `s_axi_aclk` arrives after 4.4 ps. The chip keeps
the two clocks within 20 ps at the pins, so a sharper `clk` edge than the
model's could take back up to 63.5 ps on the crossings from `axi_clk`
into `clk`, and sign-off's crossing figures may be optimistic by that much.
On clean_1 the views' session without drivers puts setup into the
SRAMs at -26.9 ps (-27.1 ps on eco_closure_3). The constraints are left as they are and the item is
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
