# Eucalyptus-CRE

Eucalyptus-CRE is the multi-tenant collective reduction engine of one pipeline half of the fabric
switch, built in ASAP7 for a 943 ps core clock (1.06 GHz). Ingress sends 64-byte FP32 or BF16
contributions tagged with a slot handle that the engine granted; the engine adds the contributions
of one chunk in on-chip SRAM and sends the sum to egress when the last participant has arrived.
The top level `cre_top` holds the scheduler, the slot allocator, the contribution lookup, the
crossbar and the merge. The partition `cre_slice`, hardened once and placed four times, holds the
slot banks, the read-modify-write pipeline with its FP32 adder lanes and the lazy scrubber.

![cre_slice routed](doc/images/cre_slice_route.png)

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan, floorplan,
clocking and the derivation of sizes and margins), `interface.rst` (ports, registers, formats and
the outcome wherever requests meet), `integration.rst`, `handoff.rst`, `design_review.rst` and `models.rst`.

## Status

The design is **not signed off**. The slice is laid out and signed off, and so is its kit-update
ECO. The top on the current RTL (`e86778c`) and flow (`b2a85ee`) is laid out to its final
database and GDS with no router violations, but misses timing (SS setup -125.7 ps, hold -125.0 ps
at SS and -100.8 ps at FF in the flow's final report, and the same to 0.1 ps in sign-off's slack
check run alone, signoff-top-slack-1) and has no full sign-off run, no kit-update ECO
and no hand-off folders, so `make signoff` fails on the top's steps. The top's figures below come from one `make top-final` at
`e86778c` whose ECO stage runs `b2a85ee`'s script (place-48-top, cts-27-top, grt-24-top, route-10-top, eco-stage-7-top in
`runs/top-route.rst`); the slice's from runs of `c605bbe` in an empty build folder, whose slice
RTL and flow are those of the head. Each figure names its run, and `runs/runs.rst` has a row for
each run. CI pre-check in a clean clone with HOME empty at `0063eef`: 9 of 9 steps in 12 minutes.

**RTL freeze.** The RTL is frozen at commit `ec75bd5`. From there on an RTL change needs a reason
from a report, a review row or a failing test, named in its commit.

What the steps of `make signoff` gave, each run with the target's own command, side by side rather
than in one `make signoff` (at `c605bbe`, but for the top's build, which is of `e86778c`; the
top's sign-off, targets, ECO and manifest rows are of `c605bbe`'s top, which had no layout):

| step | result | run |
|---|---|---|
| `make slice-handoff slice-views` | built; `6_final.odb` equal byte for byte to route-4's (sha1 `dedafc72`) | route-4-again-2 |
| `signoff run signoff/cre_slice.toml` | **SIGNOFF PASS**, 29 checks, the record's 25 figures within 2% | signoff-slice-8 |
| `make top-handoff` (at `e86778c`, ECO stage at `b2a85ee`) | final database and GDS built, 0 router violations after the ECO stage; final report SS setup **-125.7 ps**, hold **-125.0 ps** (SS), **-100.8 ps** (FF); the hand-off folder of this top was not made | place-48-top, cts-27-top, grt-24-top, route-10-top, eco-stage-7-top |
| `signoff run signoff/cre_top.toml` | **SIGNOFF FAIL**: 5 checks pass (bench 16 of 16, coverage); 22 checks fail on the missing `6_final.odb`, record has no row for the top, mutants open at 24 of 30 | signoff-top-5 |
| `make targets` | **fails** on `report-cre_top`, `scan-shift` and `flat-timing`: no final top database or netlist (its scan shift ran the top's global route again, which stopped at -438.2 ps as before); `report-cre_slice`, `check-floorplan-top` (on the placement), `grant-latency` (3 cycles) and the slice's and reference scan shifts pass | targets-1 (runs/targets.rst) |
| `make eco-report-cre_slice handoff-eco-cre_slice` | built; 0.87% of instances changed, no banned cell left | eco-6 |
| `signoff run signoff/cre_slice_eco.toml` | **SIGNOFF PASS**, 30 checks | signoff-slice-eco-5 |
| `make eco-report-cre_top handoff-eco-cre_top` | **fails**: no frozen top database to extract | eco-top-none (runs/eco.rst) |
| `signoff run signoff/cre_top_eco.toml` | **SIGNOFF ERROR**: the configuration's `build/eco/cre_top/frozen_except.toml`, written by the top's kit-update ECO, does not exist | eco-top-none |
| `make handoff-manifest` | **fails**: `build/handoff/frozen/cre_top: no such folder` | eco-top-none |

Closed:

- Full-size RTL of both levels, with its bench, the protocol models, the reference model, the
  mutants and coverage in CI. The whole bench passes at both levels (16 of 16 items at the top
  in CI and in signoff-top-5, 14 of 14 at the slice in signoff-slice-8), and so does the slice's
  port bench.
- The port faults of the design review (R31 to R35 and R37), each with a test that failed before
  its mend and passes now: `+test=stale_abort`, `+test=held_link`, `+test=same_header`,
  `+test=apb_reset_edge` and `+test=apb_reset_hold` in the bench, and `make slice-bench` at the
  slice's ports. Every scan pin stands on the west edge (R36).
- Each pool's return queue meets the merge and its pool only at registers; `make pool-bench`
  (also in CI) holds one pool's push buffer full and passes, and fails on copies with the room
  test taken out or one cycle short (pool-bench-1, runs/top-route.rst).
- The merge's storage and head gate enables come from flops that hold the next enable for either
  value of `result_ready`; `make merge-proof` passes (merge-proof-1, runs/formal.rst), with the
  limit given under Open.
- `cre_slice` (route-4, built again from the RTL at `c605bbe`): 25,028 cells, detailed route with
  no violations, GDS and views written one corner a session. Its sign-off (signoff-slice-8) ends
  SIGNOFF PASS: 29 checks in both modes at every corner, setup +6.2 ps, hold +7.5 ps, mutants 26 of
  30 and 16 of 20, lines 99.36% and branches 99.43% covered, power 27.876 mW, IR 0.49%.
- The slice's kit-update ECO (eco-6, repeating eco-5): 89 banned cells replaced, 0.87% of
  instances changed, none left, every net routed again, SS setup +5.9 ps before the update,
  -8.2 ps after it and +7.7 ps after the ECO, FF hold +6.8 ps. Its sign-off (signoff-slice-eco-5)
  ends SIGNOFF PASS, 30 checks.
- The slice's hand-off folders, frozen and post-ECO, each with its manifest.
- `make signoff` runs every step whatever the steps before it gave, so that the slice's sign-offs
  stand when the top's build stops, and fails naming each step that failed.

Open:

- `cre_top` on the current RTL (runs/top-route.rst). The return queue of each scheduler pool
  reads the merge's arrivals and its pool's push count through registers (`e86778c`), so that a
  queue standing in a channel apart from its pool no longer times logic across the slices: the
  top's placement meets its target (place-48-top: +34.2 ps at SS with ideal clocks, TNS 0), the
  tree's repairs leave SS setup at -129.4 ps with 10,772 hold buffers (cts-27-top), and the global
  route's repair reaches -3.6 ps (grt-24-top, one endpoint; hold -105.1 ps, left to the ECO
  stage), which passes the stage's gate. That repair took out detour buffers, so that three nets
  stand across a slice, and the detailed route (route-10-top) ends after iteration 30 with 32
  violations, 31 of them on those nets, and SS setup -63.1 ps, hold -126.1 ps at SS and -101.6 ps
  at FF on its extracted parasitics. The ECO stage gives such nets their way round after its
  repairs (`b2a85ee`), routes every net again to 0 violations, and the final report reads SS
  setup -125.7 ps (35 endpoints) and hold -125.0 ps at SS, -100.8 ps at FF (eco-stage-7-top). The
  worst setup path is pool 2's queue read pointer, through the queue's output multiplexer, to the
  output slot register beside the push buffer, round slice 1 through three buffers; the queue's
  output still reaches the pool's logic in one cycle. The hold misses are on `sched_req_valid`
  into the request port registers, and the tree's skew grew from 103.4 ps to 161.1 ps when the
  ECO stage routed every net again (port registers -37.0 to +65.0 ps from the mean). The
  shadow's read multiplexer, which the placement's partial blockages spread, now stands west of
  them (21 tiles of 10 x 5 um over 700 signal pins on place-48-top); the router
  cleared its violations by iteration 30.
- Everything after the top's final database: the top's sign-off, flat timing and scan shift of the top, the top's kit-update ECO and its sign-off, the
  top's hand-off folders, `handoff/MANIFEST.txt`, and the `--release` runs of both top
  configurations. `runs/signoff.csv` has no figures of the top until a sign-off of the current
  top is recorded.
- Mutants at the top: 24 of 30 in the all-module draw (85% needed), 17 of 20 in control logic
  (signoff-top-5 and runs/mutants.rst; `signoff/pending`).
- The merge proof's assertions restate the 28 gate enables' expressions instead of reading the
  gates' enable pins, and eqy leaves those pins to them: a copy with one head gate's enable pin
  edited (the `result_ready` term taken out) passed the proof, while a copy with an edited
  pointer wrap failed it (runs/formal.rst). The connection of the enables to the gates is
  therefore proved by neither.

| target | limit | measured | run |
|---|---|---|---|
| bench, both levels, and the slice's port bench | pass | PASS: 16 of 16 items (top), 14 of 14 (slice); `make slice-bench` PASS | signoff-top-5, signoff-slice-8, CI |
| FP32 beats per cycle per lane (block) | at least 0.975 | 0.9987 (1.9973 for the block at 2 lanes) | signoff-slice-8, runs/signoff.csv |
| BF16 beats per cycle per lane (block) | at least 0.4875 | 0.496 (0.992 for the block) | signoff-slice-8 |
| grant latency | at most 4 cycles | 3 cycles | signoff-slice-8 |
| tenant shares on a saturated slice (quanta 1 to 3) | 3 to 1 within 10% | 3.085 to 1 | signoff-slice-8 |
| line and branch coverage (slice) | at least 90% each | 99.36% and 99.43% | signoff-slice-8 |
| mutants | 85% of 30, 70% of 20 | slice 26 of 30, 16 of 20; top **24 of 30**, 17 of 20 | signoff-slice-8, signoff-top-5 |
| adder lanes per slice | 2 or 4, nearest 24,000 cells | 2 | runs/synthesis-lanes.rst |
| cre_slice cells | about 24,000 | 25,028 | synthesis at `c605bbe` |
| cre_top cells (slices excluded) | size bar 255,000 | 99,719, 24,306 flops | synthesis at `c605bbe` |
| SLVT share | at most 32% | slice 11.7%, top 13.5%, at synthesis | synthesis at `c605bbe` |
| cre_slice outline | 2.4 tall to 1 wide at 54% | 89.424 x 211.68 um (2.37 to 1), 54.05% at the start, 58.8% final | signoff-slice-8 |
| cre_top outline | 1.4 wide to 1 tall | 416.448 x 298.08 um (1.40 to 1) | runs/placement.rst |
| cre_slice routed | no violations, timing met | 0 router violations; sign-off setup +6.2 ps, hold +7.5 ps | signoff-slice-8 |
| cre_slice power, IR drop | IR at most 1.0% | 27.876 mW; 0.49% | signoff-slice-8 |
| kit-update ECO, slice | under 10% of instances changed, no banned cell left | 0.87%, 0 left | eco-6 |
| cre_top placed setup WNS at SS | at least -47 ps | +34.2 ps, TNS 0 | place-48-top |
| cre_top clock tree | budget in the specification (Clock tree budget) | registers 824.3 to 907.9 ps at SS (skew 83.5 ps), port registers -23.9 to **+36.9 ps** from the mean; SS setup **-129.4 ps** after the tree's repairs | cts-27-top |
| cre_top global route | no overflow, timing near met | **162 overflow**, on two nets over slices; SS setup -3.6 ps, hold **-105.1 ps** (left to the ECO stage): passes the stage's gate | grt-24-top |
| cre_top detailed route | no violations, timing met | **32 violations** (31 on three nets across slices); SS setup **-63.1 ps**, hold **-126.1 ps** SS, **-101.6 ps** FF on extracted parasitics, before the ECO stage | route-10-top |
| cre_top ECO stage and final | no violations, timing met | 0 router violations; SS setup **-125.7 ps** (TNS -778.8), hold **-125.0 ps** SS, **-100.8 ps** FF; registers 829.6 to 990.6 ps at SS (skew **161.1 ps**), port registers -37.0 to **+65.0 ps** | eco-stage-7-top |
| cre_top signed off, its ECO, flat timing, scan shift, power, IR | the specification's | **not run** | |

Open items with a figure that sign-off judges stand in `signoff/pending`, each with its cause.

The top's placement density (place-48-top; OpenROAD's heat map over the die, the slices and
SRAMs drawn as macros), written by `make picture`:

![cre_top placement density](doc/images/cre_top_place.png)

The top's final database (eco-stage-7-top, timing not met; OpenROAD's renderer, written by
`make doc/images/cre_top_route.png`):

![cre_top routed](doc/images/cre_top_route.png)

## Building and testing

Tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the machine's
`signoff` command, which is the project's sign-off; ASAP7 from the ORFS platform files under
`$FLOW_HOME/platforms/asap7`. The protocol models need Debian's `rumur`.

The test command, which CI runs, is:

    make ci

It runs, side by side, `signoff run --only lock,design,bench` at both levels, the mutants of the
top's bench, the flow through placement of `cre_slice` with `check-floorplan` and
`signoff run --early` on the placed slice, the top's synthesis with `signoff run --early` on its
netlist, the sign-off's coverage check of the top's bench, the four-state reset check in
Icarus (`make xcheck`), the slice's port bench (`make slice-bench`) and the pool bench (`make
pool-bench`). Other targets:

| target | what it builds |
|---|---|
| `make slice-place`, `make top-place` | synthesis, scan, floorplan and placement of each level, in `build/LEVEL/` |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-eco` | clock tree, global route, detailed route and the ECO on the routed database |
| `make slice-final`, `make top-final` | filled database, DEF, netlist, SPEF per corner, final timing report and GDS |
| `make merge-proof` | the equivalence proof of the merge against its form before the registered gate enables (eqy and SymbiYosys, about ten minutes; not in CI) |
| `make slice-views` | the slice's LEF and Liberty views for the top, from the final database |
| `make eco-kit`, `make eco-LEVEL` | the kit update's derived files (banned cells from the Liberty, their replacements, layer RC and extraction rules with the pitch walk) in `build/eco/kit/`, and each level's kit-update ECO from its frozen routed database to GDS and views in `build/eco/LEVEL/`, with the count of changed instances and the banned-cell census |
| `make handoff`, `make handoff-frozen-LEVEL`, `make handoff-eco-LEVEL` | GDS, LEF, Liberty, netlist and SPEF per corner, and SDC per mode, of each level, frozen and post-ECO, in `build/handoff/{frozen,eco}/LEVEL/`, each folder with its manifest |
| `make handoff-manifest` | collects the four folders' manifests into `handoff/MANIFEST.txt` (file, size, sha256, command and commit) |
| `make signoff` | each level from the RTL to GDS and hand-off views followed by `signoff run` on it (the slice first), `make targets`, then the kit-update ECO of each level with its hand-off folder and `signoff run` on its configuration, and `make handoff-manifest`; every step runs whatever the steps before it gave, and the target fails naming each step that failed |
| `make power-sources` | the M9 feed points of the top's sign-off configuration, written from the floorplan |
| `make model` | both Murphi models (outside CI) |
| `make xcheck` | the four-state reset simulation |
| `make slice-bench` | `cre_slice` alone at its ports in Verilator (four lanes; `SLICE_BENCH_LANES=2` for two): a release behind a slot-return FIFO held full with `free_ready` at 0, then opens behind it; fails unless the log ends with SLICE BENCH PASS |
| `make pool-bench` | one scheduler pool alone in Verilator, its list port never granted and a return in every cycle it is ready: the push buffer must stay within its 8 places (the pool's assertion), every slot taken must be held and counted free; fails unless the log ends with POOL BENCH PASS |
| `make picture` | the slice's placement and route pictures and the top's placement density in `doc/images/` (the top's routed picture and congestion map have targets of their own, `doc/images/cre_top_route.png` and `doc/images/cre_top_congestion.png`, for a routed top) |

The targets that sign-off does not measure have scripts of their own, which write their reports
to `build/LEVEL/targets/` and fail on a missed target or an input they cannot read. `STAGE`
names the database and netlist judged (`6_final` by default, `3_place` until the flow gets
there), and `ODB_LEVEL`, `NETLIST_LEVEL` and `SPEF_LEVEL` can name others (runs/targets.rst).

| target | what it checks |
|---|---|
| `make report-LEVEL` | utilization, SLVT share and banned-class cells (`BANNED=zero` after the kit update), port-register skew by edge |
| `make check-floorplan-top` | the top's placement and settings against the floorplan and scan targets: utilization, keep-outs, macro orientation, the pin edge of every port (APB, scan and clocks west, contributions and scheduler south, results north), pin and supply layers, and the chains (`make check-floorplan` does the same for the slice in CI) |
| `make grant-latency` | the workload run's grant latency, at most 4 cycles |
| `make scan-shift` | a pattern shifted through every chain of both levels' netlists |
| `make flat-timing` | setup and hold of both levels' netlists together, per mode and corner |
| `make targets` | all of the above |

`build/` is the only output folder; each stage keeps its database and is redone when the content
of its inputs changes. Each stage's thread count is pinned in the Makefile (`THREADS_LEVEL`,
`THREADS_LEVEL_STAGE`) at the count its database was built with, eight for the slice and the
top's clock tree onward, four for the top's floorplan and placement, and fourteen for the top's
detailed route, since a stage repeats exactly only at the same thread count. Even so, the
legalization's mirroring step turned two of 96,139 instances differently in two runs of the top's
placement at four threads (runs/top-route.rst).

Only `SIGNOFF PASS` from `signoff run` is a sign-off. `--only` and `--early` runs, and this
project's own target scripts, stand beside it and never for it.
