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

The design is **not signed off**. The slice is routed and signed off in both modes at every
corner (signoff-slice-5, SIGNOFF PASS, runs/signoff-slice.rst), and so is the slice after the
kit-update ECO (signoff-slice-eco-3, SIGNOFF PASS, runs/eco.rst), whose `--release` run passes
too (runs/release.rst). The top has no routed second pass yet. Its placement holds partial
blockages over the south band, where the scheduler shadow's read logic gathers, and the two rows
above it during global placement (place-37-top: at most 707 signal pins a 10 x 5 um tile, +42.3
ps at SS). The tree stage gives every net that must go round a slice a buffer in a strip and
moves the tree buffers that the builder left in a slice or its channels to their loads, and the
flow's global route (grt-15-top) now has no overflow, at -3.8 ps of setup at SS and -18.9 ps of
hold at FF, and its detailed route (route-8-top) converges to no violations after nine
iterations, in 66 minutes. Its ECO stage did not finish (its route of the changed nets did not
converge: 112 violations after 38 iterations), so the final database and sign-off of that route are next; the
first, dirty pass (route-1-top) is still the top's last GDS and sign-off run. Figures come from the run named in each row, at or before commit `d399923`; the
records are in `runs/` (`runs/runs.rst` has a row for each run).

**RTL freeze.** The RTL is frozen at commit `ec75bd5`. From there on an RTL change needs a reason
from a report, a review row or a failing test, named in its commit.

Closed:

- Full-size RTL of both levels, its testbench, the protocol models, the reference model, the
  mutants and coverage in CI.
- `cre_slice` from RTL to GDS and hand-off views (route-3): clock tree, global and detailed route
  with no router violations, final timing met at every corner, GDS, and LEF and Liberty views
  written one corner a session. Its whole sign-off (signoff-slice-5, `--record`) ends SIGNOFF PASS:
  28 checks pass in both modes at every corner, mutants 26 of 30 and 16 of 20.
- `cre_top` placed within the placement target (place-15 on the frozen RTL, +42.3 ps at SS, TNS 0;
  place-37-top, the flow's placement since `380b8cb`, with partial blockages over the south band
  and the two rows above it during global placement: +42.3 ps, TNS 0, at most 707 signal pins a
  10 x 5 um tile).
- `cre_top` clock tree and global route on place-37-top (cts-18-top, grt-15-top,
  runs/top-route.rst): no overflow, SS setup -3.8 ps, hold -18.9 ps at FF (the scheduler's request
  inputs, left to the routed database's ECO stage). Nets that must go round a slice get a buffer
  in a strip (a copy of the tree buffer for a clock net), and the global route stage stops on any
  that is left. The scan
  chains are taken leaf by leaf once the tree stands; the clock gates are sized up to ICGx3; the
  slices' feeds land within 9 ps of the top's mean; the buffers under gates of at most eight
  registers are sized to BUFx4, which took the shadow's tree buffers out of the densest tiles. The
  global route has no overflow (1,401 on the first pass) with the upper layers' reserve at 0.10.
- `cre_top` detailed route (route-8-top, the flow's route of place-37-top): 48,792, 9,961,
  7,894, 773, 221, 116, 39, 19, 19 and 0 violations after iterations 0 to 9, 66 minutes at
  fourteen threads (route-6-top on the earlier placement stopped at 2,926 after iteration 8;
  runs/top-route.rst).
- The shift mode's hold miss of -647.8 ps from the APB clock into the scan flops' D pins: those
  pins capture nothing while `scan_en` is high, and the shift constraints say so.
- The models test reaches both orders of its abort races at RTL and on route-1-top's final
  netlist (`--only gatesim`, 20 of 20, runs/gatesim.rst).
- The kit-update ECO's scripts (`flow/eco.mk`, runs/eco.rst) and the slice's ECO (eco-4): 91
  banned cells replaced, 0.81% of instances changed, none left, every net routed again from its
  guides (the router checks no corner spacing against wires held as special wiring), SS setup
  +6.7 ps, FF hold +4.4 ps. Its sign-off (signoff-slice-eco-3, `--record`) ends SIGNOFF PASS, 29
  checks; its `--release` run ends SIGNOFF PASS, 30 checks with the record's.
- Hand-off folders of the slice, frozen and post-ECO (`make handoff-frozen-cre_slice
  handoff-eco-cre_slice`, each with its manifest).
- Hand-off targets per level, frozen and post-ECO, with manifests (`flow/handoff.mk`), and the
  hand-off notes (`doc/handoff.rst`).

Open:

- `cre_top` after the detailed route: the ECO stage, the final database, extraction and GDS,
  flat timing, the target scripts and the top's sign-off. On route-8-top's extracted parasitics
  setup is -39.5 ps at SS and hold -64.1 ps (SS) and -57.0 ps (FF), with 95 slew, capacitance and
  fanout violations. The ECO stage's repair (eco-stage-1-top: 912 cells added or resized) was
  followed by a route of the changed nets against the held wires of all others, which did not
  converge (58 violations after 24 iterations, 112 after 38) and was stopped (runs/top-route.rst); the stage is to route
  more nets again, or all of them as the slice's kit ECO does.
- `cre_top` clock tree budget (specification, Clock tree budget) on global-route parasitics
  (grt-15-top): mean latency 723.0 ps and port registers -33.0 to +19.6 ps from the mean are within
  it, the top's registers (-37.3 to +94.6 ps from the mean, skew 131.9 ps at SS) are not; it is
  judged on the routed database.
- `cre_top` sign-off (signoff-top-2 on the first pass, runs/signoff-top.rst): SIGNOFF FAIL, with
  every miss in `signoff/pending` (lvs, drc, routing, electrical, slack, clocks, ir, mutants).
- Mutants at the top: 24 of 30 in the all-module draw against 26; the six survivors change
  nothing seen at the ports (runs/mutants.rst).
- The top's kit-update ECO and its sign-off, the hand-off folders of the top, frozen and
  post-ECO, `handoff/MANIFEST.txt` (which needs all four folders), the `--release` runs of both top
  configurations, and the release. Both slice configurations' `--release` runs pass
  (runs/release.rst).

| target | limit | measured | run |
|---|---|---|---|
| bench, both levels (`signoff --only lock,design,bench`) | pass | PASS, 14 of 14 items (top), 12 of 12 (slice) | CI in a clean clone at `2373cc4`, 18 min 4 s on a loaded machine |
| FP32 beats per cycle per lane (block) | at least 0.975 | 0.9987 (1.9973 for the block at 2 lanes) | runs/signoff.csv, signoff-slice-4 |
| BF16 beats per cycle per lane (block) | at least 0.4875 | 0.496 (0.992 for the block) | runs/signoff.csv |
| grant latency | at most 4 cycles | 3 cycles | runs/signoff.csv |
| tenant shares on a saturated slice (quanta 1 to 3) | 3 to 1 within 10% | 3.085 to 1 | runs/signoff.csv |
| line and branch coverage | at least 90% each | slice 99.36% and 98.86% | slice sign-off of route-3 |
| mutants (top bench) | 85% of 30, 70% of 20 | top **24 of 30**, 17 of 20; slice 26 of 30, 16 of 20 | runs/mutants.rst (`--only mutants` runs on this bench), pending |
| adder lanes per slice | 2 or 4, nearest 24,000 cells | 2 | runs/synthesis-lanes.rst |
| cre_slice cells | about 24,000 | 25,116 | synthesis, route-3 |
| cre_top cells (slices excluded) | planned 170,000 from the count at RTL freeze; size bar 255,000 | 84,891 | synthesis at `ec75bd5` |
| SLVT share | at most 32% | slice 12.2% synthesis, 6.21% final; top 10.5% synthesis, 4.92% final (route-1-top) | runs/targets.rst, runs/top-route.rst |
| banned-class cells (AOI/OAI 5+, FA, MAJ) | counted | slice 12 + 0 + 79; top 56 + 0 + 411 (synthesis) | `make report-LEVEL` |
| cre_slice outline | 2.4 tall to 1 wide at 54% | 89.424 x 211.68 um (2.37 to 1), 54.05% at the start | runs/placement.rst |
| cre_top outline | 1.4 wide to 1 tall | 416.448 x 298.08 um (1.40 to 1) | runs/placement.rst |
| cre_slice routed (route-3) | no violations, timing met | 0 router violations, DRC 0; SS setup +20.4 ps, FF hold +3.4 ps | runs/routing.rst |
| cre_slice utilization, fillers excluded | about 54% at the start | 58.8% final | runs/routing.rst |
| cre_slice clock tree | skew, port registers near the mean | 38.6 ps skew, 283 ps latency at SS; port registers within 12.9 ps | runs/routing.rst |
| cre_slice power, IR drop | IR at most 1.0% | 27.8 mW at TT; 0.511% (3.6 mV) | slice sign-off of route-3 |
| cre_top placed setup WNS at SS | at least -47 ps | +42.3 ps, TNS 0 (place-11; place-15 on the frozen RTL, place-17-top padded and place-22-top spread the same); +42.3 ps, TNS 0 (place-37-top, the flow's since `380b8cb`) | runs/placement.rst, runs/top-route.rst |
| cre_top routed | no violations, timing met | 0 router violations after iteration 9 (route-8-top); timing on its extracted parasitics not yet read; first pass (route-1-top): 22,339 router violations, SS setup **-120.8 ps**, hold **-72.2 ps** | runs/top-route.rst |
| cre_top global route | no overflow | 0 in every round (grt-15-top on place-37-top; 1,401 on the first pass); after its repairs SS setup -3.8 ps, hold -6.4 ps SS and **-18.9 ps** FF | runs/top-route.rst |
| cre_top clock tree | budget in the specification (Clock tree budget) | cts-18-top at SS: mean latency 698.4 ps, skew 92.7 ps, port registers -27.6 to +20.9 ps; with global-route parasitics (grt-15-top) mean 723.0 ps, skew **131.9 ps**, port registers -33.0 to +19.6 ps | runs/top-route.rst |
| cre_top utilization, slices excluded | at most 70% | 41.25% final (cells and SRAMs over the core less the slices) | runs/top-route.rst |
| flat timing across the hierarchy | met in both modes | first pass (route-1-top): func SS setup **-207.0 ps**, hold **-113.0 ps**; shift SS hold **-518.0 ps**; not yet run on the second pass | runs/top-route.rst |
| scan shift, both levels | every chain shifts | top 20 chains, 5,333 shift cycles: PASS (route-1-top) | runs/top-route.rst |
| kit-update ECO, slice | under 10% of instances changed, no banned cell left | 91 banned cells replaced, 0.81% of instances changed, 0 left; SS setup +20.4, +8.4 after the update, +6.7 ps after the ECO; FF hold +4.4 ps | runs/eco.rst (eco-4) |
| kit-update ECO sign-off, slice | SIGNOFF PASS | **PASS** (29 checks, both modes, every corner); `--release` PASS (30 checks) | runs/eco.rst (signoff-slice-eco-3), runs/release.rst |

Open items with a figure that sign-off judges stand in `signoff/pending`, each with its cause.

The top after its first pass (route-1-top), drawn by OpenROAD without the supply nets:

![cre_top routed, first pass](doc/images/cre_top_route.png)

Congestion of the last global route (grt-9-top; macros in grey, overflow in orange: one gcell at one over its capacity, at x = 244 um, y = 34.8 um):

![cre_top congestion](doc/images/cre_top_congestion.png)

## Building and testing

Tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the machine's
`signoff` command, which is the project's sign-off; ASAP7 from the ORFS platform files under
`$FLOW_HOME/platforms/asap7`. The protocol models need Debian's `rumur`.

The test command, which CI runs, is:

    make ci

It runs, side by side, `signoff run --only lock,design,bench` at both levels, the mutants of the
top's bench, the flow through placement of `cre_slice` with `check-floorplan` and
`signoff run --early` on the placed slice, the top's synthesis with `signoff run --early` on its
netlist, the sign-off's coverage check of the top's bench, and the four-state reset check in
Icarus (`make xcheck`). Other targets:

| target | what it builds |
|---|---|
| `make slice-place`, `make top-place` | synthesis, scan, floorplan and placement of each level, in `build/LEVEL/` |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-eco` | clock tree, global route, detailed route and the ECO on the routed database |
| `make slice-final`, `make top-final` | filled database, DEF, netlist, SPEF per corner, final timing report and GDS |
| `make slice-views` | the slice's LEF and Liberty views for the top, from the final database |
| `make eco-kit`, `make eco-LEVEL` | the kit update's derived files (banned cells from the Liberty, their replacements, layer RC and extraction rules with the pitch walk) in `build/eco/kit/`, and each level's kit-update ECO from its frozen routed database to GDS and views in `build/eco/LEVEL/`, with the count of changed instances and the banned-cell census |
| `make handoff`, `make handoff-frozen-LEVEL`, `make handoff-eco-LEVEL` | GDS, LEF, Liberty, netlist and SPEF per corner, and SDC per mode, of each level, frozen and post-ECO, in `build/handoff/{frozen,eco}/LEVEL/`, each folder with its manifest |
| `make handoff-manifest` | collects the four folders' manifests into `handoff/MANIFEST.txt` (file, size, sha256, command and commit) |
| `make signoff` | both levels from the RTL to GDS and hand-off views, `signoff run` on each level (the slice first), `make targets`, then the kit-update ECO of each level with its hand-off folder and `signoff run` on its configuration, and `make handoff-manifest`; fails when any step fails |
| `make power-sources` | the M9 feed points of the top's sign-off configuration, written from the floorplan |
| `make model` | both Murphi models (outside CI) |
| `make xcheck` | the four-state reset simulation |
| `make picture` | the layout pictures and the top's congestion map in `doc/images/` |

The targets that sign-off does not measure have scripts of their own, which write their reports
to `build/LEVEL/targets/` and fail on a missed target or an input they cannot read. `STAGE`
names the database and netlist judged (`6_final` by default, `3_place` until the flow gets
there), and `ODB_LEVEL`, `NETLIST_LEVEL` and `SPEF_LEVEL` can name others (runs/targets.rst).

| target | what it checks |
|---|---|
| `make report-LEVEL` | utilization, SLVT share and banned-class cells (`BANNED=zero` after the kit update), port-register skew by edge |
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
