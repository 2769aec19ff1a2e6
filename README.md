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

The design is **not signed off**. Six faults at the ports were mended in the RTL after the last
layout of the top: an abort or release naming a chunk that had completed closed the next chunk of
its slot, a result link held by egress stopped the whole block, two results with one header could
leave in the opposite order, the first APB access after an APB reset was refused, a slice's
command queue could overflow behind a release, and an access after an APB reset could take the
answer of an abort or release held behind an outstanding release (design review, R31 to R35 and
R37). Every scan pin now stands on the west edge (R36), and the scheduler's pins under their port
flops. The merge's storage and head clock gates now take their enables from registered next
state, proved equivalent to the earlier module (`make merge-proof`). The RTL passes the whole
bench (16 of 16 items) and the slice's port bench. The slice is laid out again on the mended RTL
(route-4; its RTL is unchanged since) and signed off in both modes at every corner (signoff-slice-7,
SIGNOFF PASS), and so is its kit-update ECO (eco-5, signoff-slice-eco-4, SIGNOFF PASS); both slice
configurations' `--release` runs pass (runs/release.rst). The top on the current RTL is not yet
routed. Its detailed route from place-43-top (route-9-top, after a global route with hold left to
the routed database, grt-20-top) did not converge: 5,682 violations after iteration 7, nearly all
round the shadow's read multiplexer, which stood east of the placement's partial blockages. With
the blockages extended (place-44-top, +16.0 ps at SS with ideal clocks, at most 722 signal pins a
tile) the tree is the closest yet (cts-25-top, registers within 82.4 ps at SS, port registers
within +34.5 ps of the mean) and the global route's first round has no overflow (grt-22-top), but
pool 2's return queue, whose cells the placement spreads over two channels and both strips, goes
round the slices through six detour buffers (-678.8 ps at SS after the tree's repair). The top's
routed passes and sign-offs listed below (place-37-top to eco-stage-6-top, signoff-top-4) are of
the RTL before the mends (`8b766b9`) and of the earlier pin sides; they are kept as the record of
the flow's closure steps, and none of their figures describes the current design. Figures name
their run; the records are in `runs/` (`runs/runs.rst` has a row for each run), and this README's
figures come from runs of the code at or before commit `847f46b`, and from placement trials in
side folders that runs/placement.rst describes (CI pre-check in a clean clone with HOME empty:
`1648227`, 8 of 8 steps in 13 minutes; the later commits change records and this README).

**RTL freeze.** The RTL is frozen at commit `ec75bd5`. From there on an RTL change needs a reason
from a report, a review row or a failing test, named in its commit.

Closed:

- The five port faults (design review, R31 to R35), each with a test that failed on `8b766b9`
  and passes now: `+test=stale_abort`, `+test=held_link`, `+test=same_header`,
  `+test=apb_reset_edge` in the bench, and `make slice-bench` at the slice's ports. `ABORT` and
  `RELEASE` take the handle's epoch ([15:10]); a link takes a result only with room for all of
  it, behind a link buffer of seven beats; a returned slot waits for its result to reach the
  merge, and a grant skips the epochs of the slot's results still in the block; the APB side's
  synchronizers are outside the APB reset; a slice keeps one slot-return place for a release, and
  the top sends no abort or release to a slice while a release to it is outstanding. The
  interface, specification and integration notes state the mended behaviour, and the result
  rates are unchanged at both `LANES` settings.
- An access after an APB reset took the answer of an abort or release held behind an outstanding
  release, for as long as egress held the result links (design review, R37). The configuration
  path now withdraws such a held command when the APB side drops its request, so `apb_presetn`
  has a fixed minimum of four `apb_pclk` cycles. `+test=apb_reset_hold` (a read and a write after
  the reset) failed on `271a16b` and passes now.
- The merge's storage and head gate enables come from flops that hold the next enable for either
  value of `result_ready` (the worst setup paths of cts-22-top and grt-18-top were those enables).
  `make merge-proof` (formal/merge_proof.sh) proves the module against its form at `22b61fa`: eqy
  on every partition but the 28 enables, SymbiYosys k-induction on those; it passes in about ten
  minutes, and fails on an edited enable and on an edited pointer wrap.
- The documents' reset figures (265 cycles to the ports' ready, counted from the first cycle with
  `rst_n` at 1), APB read data and wait states, result-beat timing, refill and busy rules.
- `cre_slice` on the mended RTL (route-4, runs/routing.rst): 25,028 cells, detailed route with
  no violations, its ECO stage routing every net again, final SS setup +5.9 ps and FF hold +7.5 ps,
  GDS and views. Its whole sign-off (signoff-slice-7, `--record` at `5062b09`) ends SIGNOFF PASS:
  28 checks, mutants 26 of 30 and 16 of 20, DRC on the sampled windows, IR 0.49%.
- Full-size RTL of both levels, its testbench, the protocol models, the reference model, the
  mutants and coverage in CI.
- Before the mends: `cre_slice` from RTL to GDS and hand-off views (route-3): clock tree, global and detailed route
  with no router violations, final timing met at every corner, GDS, and LEF and Liberty views
  written one corner a session. Its whole sign-off (signoff-slice-5, `--record`) ends SIGNOFF PASS:
  28 checks pass in both modes at every corner, mutants 26 of 30 and 16 of 20.
- Before the mends, of the top's RTL at `8b766b9`: `cre_top` placed within the placement target (place-15 on the frozen RTL, +42.3 ps at SS, TNS 0;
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
- The kit-update ECO's scripts (`flow/eco.mk`, runs/eco.rst) and the slice's ECO on route-4
  (eco-5): 89 banned cells replaced, 0.87% of instances changed, none left, every net routed
  again from its guides in the replacement and in the repair that followed it, SS setup +5.9 ps
  before the update, -8.2 ps after it and +7.7 ps after the ECO, FF hold +6.8 ps. Its sign-off
  (signoff-slice-eco-4, `--record` at `b2a629f`) ends SIGNOFF PASS, 29 checks.
- The slice's hand-off folders on route-4, frozen and post-ECO (`make handoff-frozen-cre_slice
  handoff-eco-cre_slice`, each with its manifest).
- Hand-off targets per level, frozen and post-ECO, with manifests (`flow/handoff.mk`), and the
  hand-off notes (`doc/handoff.rst`).
- `cre_top` ECO stage and final database (eco-stage-3-top, runs/top-route.rst): the repair on
  the routed database's extraction (154 cells), then every net routed again from its guides
  (48,353 ... 1, 1, 1, 0 violations after iterations 0 to 11, 59 minutes at fourteen threads).
  The routed database's extraction and the ECO stage now rename the 394 tree nets named after
  their buffers, whose parasitics a SPEF reader did not take back (the ECO had timed the south
  trunk 124 ps early and left -75.2 ps of setup, eco-stage-2-top). Final timing: SS setup -4.0
  ps, hold -10.7 ps SS, -9.1 ps TT, -13.5 ps FF. Routing, DRC and LVS pass at sign-off
  (signoff-top-3).
- The top's IR drop (signoff-top-4 on eco-stage-6-top): the feed points stand on each net's
  M8-M9 crossings (the VSS points had stood 2.2 um off their M8 straps, `353b6b1`), and the ECO
  stage builds the grid again at a macro halo of seven rows, so that the rail on the halo's edge
  under and over the slices meets the straps (signoff-top-3: VSS 12.3% along those rails). The
  row `cre_top:ir` is removed.
- The ECO stage, the final report (`4d3bd2a`) and the flat timing (`4e72a09`) read the
  parasitics before the constraints and once more after them, so that the port budgets count from
  the same reference register as at sign-off: the final report's hold now reads what sign-off reads, and
  the flat run's request-input hold at TT and FF (-55.2 and -59.8 ps on eco-stage-3-top) came
  from that reference.

Open:

- `cre_top` on the current RTL (runs/top-route.rst, runs/placement.rst). The global route now
  leaves hold to the routed database's ECO stage (its hold buffers had filled the south strip and
  stopped grt-19-top), and the placement's partial blockages reach x = 325 um over the shadow's
  read multiplexer, whose pins stopped route-9-top's convergence. Left on place-44-top and
  cts-25-top: the pools' cells spread over the channels and both strips, so that a pool's own
  paths go round the slices (pool 2's return queue through six detour buffers, -678.8 ps at SS
  after the tree's repair, with 13,521 hold buffers). Fencing each pool into one channel during
  the global placement made it worse (-573.7 to -786.0 ps with ideal clocks, up to 416 nets across
  a slice): with the registers alone the gates stayed outside, and with the gates a channel 11 um
  wide stretches a pool over 175 um. The pools talk mostly to the scheduler in the south strip,
  whose room over x = 205 to 325 um the multiplexer's blockages take, but held in soft fences
  there their links to the merge and the slices crossed the slice row instead (-423.4 ps, 1,275
  nets across a slice). Each pool's split between the strips, chosen from its links, is the next
  step. The request inputs' hold window (a port register in the south strip's
  east end is 38 ps later than the reference register at FF but level with it at SS, since its
  branch is wire-heavy and the reference's is padded with buffers) wants a tree whose branches
  scale alike between the corners. Then the detailed route, ECO stage, final database,
  sign-off, flat timing and scan shift, the top's kit-update ECO and its sign-off, the top's
  hand-off folders and the release.
- Mutants at the top: 24 of 30 in the all-module draw with the bench and RTL of `c22bd04`, the
  same six survivors as with the bench of `18fa3bb` (runs/mutants.rst). `+test=result_places` catches the epoch-skip step of pool 3's result
  list, and slice 3's bank 2 held busy, the one survivor in changed logic, changes no port over
  422,921 traced cycles (`signoff/pending`).
- The rows below on the top's earlier layout stay open in `signoff/pending` until the new layout
  replaces them.
- `cre_top` sign-off (signoff-top-4 on eco-stage-6-top, runs/signoff-top.rst): SIGNOFF FAIL on
  the IR row alone (removed); open in `signoff/pending`: electrical, slack, clocks and mutants.
- `cre_top` clock tree budget (specification, Clock tree budget) on the routed database
  (eco-stage-6-top at SS): mean latency 711.8 ps, registers 633.7 to 838.6 ps (skew 204.9 ps),
  port registers -36.1 to +50.5 ps from the mean; the latest registers are the scheduler shadow's
  entries, each behind a four-register clock gate with two levels of BUFx4 under it. Sizing those
  768 buffers up in the ECO stage kept its incremental global route from finishing
  (eco-stage-5-top); the tree stage is the place for it.
- The request inputs' hold (-16.7 to -27.2 ps): their pins stand on the south edge up to 112 um
  from their port registers in the request stage, and with 5% derates over a tree of about 700
  ps the window between their setup at SS and their hold at FF is narrower than the corners'
  spread. Port registers beside their pins (placement) are the cause fix; not yet done.
- Flat timing on the third pass (`make flat-timing`, eco-stage-6-top, the script of `4e72a09`): func SS setup -9.0 ps, hold -17.1 ps SS, -16.7 ps TT,
  -19.9 ps FF (the request inputs); shift hold +26.7 ps SS, +7.9 ps TT, -3.3 ps FF. Port-register
  skew by edge (`make report-cre_top`): fails at SS (north -49.1 ps, west +53.1 ps against 47.15
  ps), passes at TT and FF.
- Slew after the ECO's route (46 pins at SS): the ECO repairs on the routed database's
  parasitics and then routes every net again; a repair margin cost the route 32 iterations
  (eco-stage-4-top) and was taken out.
- The top's kit-update ECO and its sign-off, the hand-off folders of the top, frozen and
  post-ECO, `handoff/MANIFEST.txt` (which needs all four folders), the `--release` runs of both top
  configurations, and the release. Both slice configurations' `--release` runs pass
  (runs/release.rst).

| target | limit | measured | run |
|---|---|---|---|
| bench, both levels (`signoff --only lock,design,bench`) and the slice's port bench | pass | PASS, 16 of 16 items (top), 14 of 14 (slice); `make slice-bench` PASS | CI pre-check in a clean clone at `f70a3a7`, HOME empty, 8 of 8 steps in 13 minutes, the longest the top's mutants (757 s) |
| FP32 beats per cycle per lane (block) | at least 0.975 | 0.9987 (1.9973 for the block at 2 lanes) | runs/signoff.csv, signoff-slice-7 |
| BF16 beats per cycle per lane (block) | at least 0.4875 | 0.496 (0.992 for the block) | runs/signoff.csv |
| grant latency | at most 4 cycles | 3 cycles | runs/signoff.csv |
| tenant shares on a saturated slice (quanta 1 to 3) | 3 to 1 within 10% | 3.085 to 1 | runs/signoff.csv |
| line and branch coverage | at least 90% each | slice 99.36% and 98.86% (route-3's sign-off); the coverage check passes again in signoff-slice-7 (3 of 3 items) | runs/signoff-slice.rst |
| mutants (top bench) | 85% of 30, 70% of 20 | top **24 of 30**, 17 of 20 (`--only mutants` at `c22bd04`); slice 26 of 30, 16 of 20 (signoff-slice-6) | runs/mutants.rst, pending |
| adder lanes per slice | 2 or 4, nearest 24,000 cells | 2 | runs/synthesis-lanes.rst |
| cre_slice cells | about 24,000 | 25,028 (route-4; 25,116 before the mends) | synthesis |
| cre_top cells (slices excluded) | planned 170,000 from the count at RTL freeze; size bar 255,000 | 99,719 (84,891 before the mends) | synthesis at `1e7ecb1` (place-43-top) |
| SLVT share | at most 32% | slice 12.2% synthesis, 6.21% final; top 13.5% synthesis at `1e7ecb1`; 5.67% final on the RTL before the mends (eco-stage-6-top) | runs/targets.rst, runs/top-route.rst |
| banned-class cells (AOI/OAI 5+, FA, MAJ) | counted | slice 12 + 0 + 79; top 44 + 0 + 559 (synthesis at `1e7ecb1`) | `make report-LEVEL` |
| cre_slice outline | 2.4 tall to 1 wide at 54% | 89.424 x 211.68 um (2.37 to 1), 54.05% at the start | runs/placement.rst |
| cre_top outline | 1.4 wide to 1 tall | 416.448 x 298.08 um (1.40 to 1) | runs/placement.rst |
| cre_top pin edges | APB, scan and clocks west; contributions and scheduler south; results north | **missed** by the built top (place-37-top to eco-stage-6-top): `scan_in[19:4]` and `scan_out[19:4]` south, `scan_out[3:0]` north, the other 1,520 pins on their edges. The flow now places every scan pin on the west edge, and `make check-floorplan-top` holds every pin to its edge; the check passes the trial placements place-39-top to place-41-top (west 127, south 781, north 648), not yet a routed top | runs/placement.rst |
| cre_slice routed (route-4) | no violations, timing met | 0 router violations; SS setup +5.9 ps, FF hold +7.5 ps (route-3 before the mends: +20.4, +3.4) | runs/routing.rst |
| cre_slice utilization, fillers excluded | about 54% at the start | 58.8% final | runs/routing.rst |
| cre_slice clock tree | skew, port registers near the mean | route-4 at SS: 50.7 ps skew, 296.6 ps mean latency, port registers -2.6 to +13.0 ps from the mean (route-3: 38.6 ps, 283 ps, within 12.9 ps) | runs/routing.rst |
| cre_slice power, IR drop | IR at most 1.0% | 27.876 mW at TT; 0.49% (3.4 mV) (route-3: 27.8 mW, 0.511%) | signoff-slice-7 |
| cre_top power, IR drop | IR at most 2.0% | 137.23 mW with the sustained workload (slices included); VDD 1.62% (11.3 mV), VSS 1.66% (11.6 mV), both at u_slice2 (signoff-top-3: VSS 12.3%) | signoff-top-4, runs/signoff.csv |
| cre_top placed setup WNS at SS | at least -47 ps | current RTL: +16.0 ps, TNS 0 (place-44-top, the build; place-43-top -10.3 ps); mended RTL before the merge's registered enables: +51.4 ps, TNS 0 (place-42-top; place-40-top and place-41-top, trials, +49.9 ps); before the mends: +42.3 ps, TNS 0 (place-11; place-15 on the frozen RTL, place-17-top padded and place-22-top spread the same); +42.3 ps, TNS 0 (place-37-top, the flow's since `380b8cb`) | runs/placement.rst, runs/top-route.rst |
| cre_top routed | no violations, timing met | 0 router violations (route-8-top after iteration 9; the ECO's route of every net after iteration 8); final SS setup **-8.9 ps**, hold **-16.4 ps** SS, **-18.5 ps** TT, **-26.4 ps** FF (eco-stage-6-top, with sign-off's reference register); sign-off: routing, DRC and LVS pass, setup **-5.3 ps**, output setup **-9.1 ps**, hold **-27.2 ps** FF (signoff-top-4) | runs/top-route.rst, runs/signoff-top.rst |
| cre_top global route | no overflow | current RTL: 0 in the first round (grt-22-top on place-44-top, stopped in its repairs at -678.8 ps of setup); 38 in the first round and 16 after the repairs on place-43-top (grt-20-top), whose detailed route did not converge (route-9-top); grt-18-top on the mended RTL before the tree changes: 812; before the mends: 0 in every round (grt-15-top on place-37-top; 1,401 on the first pass), after its repairs SS setup -3.8 ps, hold -6.4 ps SS and **-18.9 ps** FF | runs/top-route.rst |
| cre_top clock tree | budget in the specification (Clock tree budget) | current RTL, cts-24-top at SS: mean latency 829.2 ps, skew 111.4 ps, port registers -41.8 to **+69.6 ps**; before the mends, cts-18-top at SS: mean latency 698.4 ps, skew 92.7 ps, port registers -27.6 to +20.9 ps; final (eco-stage-6-top) mean 711.8 ps, skew **204.9 ps**, port registers -36.1 to **+50.5 ps**; clock slew up to **74.8 ps** at TT on 8 pins (signoff-top-4; 146.8 ps on 43 pins before the ECO moved four far leaves) | runs/top-route.rst |
| cre_top utilization, slices excluded | at most 70% | 37.53% final (cells and SRAMs over the core less the slices; eco-stage-6-top) | runs/top-route.rst |
| flat timing across the hierarchy | met in both modes | eco-stage-6-top (the script of `4e72a09`, parasitics read before the constraints): func SS setup **-9.0 ps**, hold **-17.1 ps** SS, **-16.7 ps** TT, **-19.9 ps** FF; shift hold +26.7 ps SS, +7.9 ps TT, **-3.3 ps** FF (first pass: func SS setup -207.0 ps) | runs/top-route.rst |
| scan shift, both levels | every chain shifts | top 20 chains, 5,333 shift cycles: PASS (eco-stage-6-top's netlist, at `cc8e53b`; eco-stage-3-top and route-1-top the same) | runs/top-route.rst |
| kit-update ECO, slice | under 10% of instances changed, no banned cell left | 89 banned cells replaced, 0.87% of instances changed, 0 left; SS setup +5.9, -8.2 after the update, +7.7 ps after the ECO; FF hold +6.8 ps | runs/eco.rst (eco-5, route-4) |
| kit-update cost, top (frozen database timed on the derived rules and RC) | 40 ps kept at SS on the lower-metal paths | SS setup -4.0 ps before the update, **-25.2 ps** after it (66 endpoints); the top's replacement and repair not yet run | runs/eco.rst |
| kit-update ECO sign-off, slice | SIGNOFF PASS | **PASS** on eco-5 (29 checks, both modes, every corner, mutants 86.7% and 80%); `--release` PASS on eco-5 (30 checks); the slice's own `--release` PASS on route-4 (29 checks) | runs/eco.rst (signoff-slice-eco-4), runs/release.rst |

Open items with a figure that sign-off judges stand in `signoff/pending`, each with its cause.

The top's third pass (eco-stage-6-top's final database), drawn by OpenROAD without the supply nets:

![cre_top routed, third pass](doc/images/cre_top_route.png)

Congestion left by grt-20-top's global route on place-43-top, the last one on the current RTL
to end with overflow (macros in grey, overflow in orange; 16 gcells of overflow 1 in the south
strip at x = 271 and 276 um). The picture is written by `flow/scripts/congestion_picture.py`
(`make doc/images/cre_top_congestion.png`) from that stage's congestion report and database;
grt-22-top on place-44-top had no overflow in its first round:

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
netlist, the sign-off's coverage check of the top's bench, the four-state reset check in
Icarus (`make xcheck`), and the slice's port bench (`make slice-bench`). Other targets:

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
| `make signoff` | both levels from the RTL to GDS and hand-off views, `signoff run` on each level (the slice first), `make targets`, then the kit-update ECO of each level with its hand-off folder and `signoff run` on its configuration, and `make handoff-manifest`; fails when any step fails |
| `make power-sources` | the M9 feed points of the top's sign-off configuration, written from the floorplan |
| `make model` | both Murphi models (outside CI) |
| `make xcheck` | the four-state reset simulation |
| `make slice-bench` | `cre_slice` alone at its ports in Verilator (four lanes; `SLICE_BENCH_LANES=2` for two): a release behind a slot-return FIFO held full with `free_ready` at 0, then opens behind it; fails unless the log ends with SLICE BENCH PASS |
| `make picture` | the layout pictures and the top's congestion map in `doc/images/` |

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
