# Anamorphic Reference Resampler (ARS)

The resampler maps the rendered reference image of one swath group of a
reticle die-to-database inspection ASIC onto the sensor grid. It applies x and
y scales of 0.875 to 1.125, a rotation of up to 2 mrad that changes linearly
across the slit, and per-segment field corrections. It delivers four 10-bit
pixels per cycle. On ASAP7, four hardened lane partitions (`ars_lane`, 12
`fakeram7_256x32` and 2 `fakeram7_128x64` each) sit under a top level
(`ars_top`, 2 `fakeram_256x64`), 58 SRAMs in all.

Two releases are in use, and each carries every RTL mend. Release 1.5 runs
at 1.45 GHz. It carries the frozen layout through the kit-update ECO, the
`STATUS` change, spare cells with a metal revision, RTL mends made in the
metal layers, and a last mend made with new cells in the lane. Release 1.6 is
the 1.6 GHz speed grade, laid out anew with every mend.

![Routed top level of release 1.6 with its four lanes](doc/img/ars_top_1600_fix_routed.png)

The specification, interface, integration notes and design review are in
[doc/](doc/). The [release history](runs/releases.rst) describes each
release's run and known limits, and the [run table](runs/table.csv) names
each run.

## 1. Releases

The following table gives each release and the run that judged it.

| Release | Commit | Sign-off verdict | Release run and record |
| --- | --- | --- | --- |
| Frozen | 4247083 | SIGNOFF PASS at both levels, all project checks passing | 64 min, [Lane sign-off](runs/lane_signoff.rst) run 5, [Top sign-off](runs/top_signoff.rst) run 6 |
| 1.0, kit-update ECO | c9162dd | SIGNOFF PASS under the release bars at both levels, frozen and `eco`, all project checks passing | 133 min, [Kit-update ECO report](runs/eco_report.rst) |
| 1.1, `STATUS` fields by ECO | 254b801 | SIGNOFF PASS under the release bars in all five runs | 125 min, [Release 1.1 ECO record](runs/status_eco.rst) |
| 1.2, 1.6 GHz grade | d834442 | SIGNOFF PASS under the release bars in all seven runs, the grade lane's utilization listed open | 129 min, [Release 1.2 sign-off run](runs/release12_signoff.rst) |
| 1.3, spares and metal revision | 7692d1a | SIGNOFF PASS under the release bars in all nine runs, all project checks of the five releases passing | 177 min, [Release 1.3 ECO record](runs/spare_eco.rst) |
| 1.4, RTL mends in metal | d270b8b | SIGNOFF PASS under the release bars in whole runs of `ars_lane-fix` and `ars_top-fix` in the development build; no `make signoff` of a fresh clone | [Release 1.4 ECO record](runs/fix_eco.rst) |
| 1.5, `CFG_ERR` bank release | 5f0328f | SIGNOFF PASS at both levels with `--record` in `make signoff` of a fresh clone, started twice (section 3): `ars_lane-span` (29 checks), `ars_top-span` (30); all project checks passing | 12 + 206 min, [Release 1.5 ECO record](runs/span_eco.rst), [release history](runs/releases.rst) sections 7 and 8.2 |
| 1.6, mended 1.6 GHz grade | 5f0328f | SIGNOFF PASS at both levels with `--record` in the same run: `ars_lane_1600-fix` (28 checks), `ars_top_1600-fix` (30); all project checks passing, the lane's utilization listed open | the same run, [release history](runs/releases.rst) sections 8 and 8.2 |

Releases 1.0 to 1.4, the grade's 1.2 included, carry RTL faults that later releases mend. The
following table gives the faults (specification, sections 8.7 and 8.8) and
the releases that carry a mend.

| Fault | 1.0 to 1.3 | 1.2 (1.6 GHz) | 1.4 | 1.5 | 1.6 (1.6 GHz) |
| --- | --- | --- | --- | --- | --- |
| A row set from source row 2,040 reads the wrong rows | carried | carried | mended | mended | mended |
| A write cut by `hresetn` before its data-phase edge lands with other data | carried | carried | mended | mended | mended |
| A `CFG_ERR` set of more than nine rows stops the block | carried | carried | mended | mended | mended |
| A `CFG_ERR` lane's banks hold its slice behind the renderer's lead | carried | carried | carried | mended | mended |

## 2. Targets and results

The figures of the frozen release and release 1.0 come from the release 1.3
run of commit 7692d1a, and those of releases 1.5 and 1.6 from `make signoff`
with `--record` in a fresh clone of commit 5f0328f (release history, section
8.2) and its project checks. Each
heading names its runs in the [run table](runs/table.csv) (`*` is `lane` or
`top`). Cells give lane / top. Bracketed checks named `check...` are project
checks of the run. Other bracketed checks, and rows without one, come from
`signoff`. The figures of releases 1.1 to 1.4 are in the
[release history](runs/releases.rst), section 10.

| Target | Required | Frozen, `*_release13s_frozen` | 1.0, `*_release13s_eco` | 1.5, `*_span_release2` | 1.6 at 0.625 ns, `*_grade_fix_release2` |
| --- | --- | --- | --- | --- | --- |
| Setup slack, SS, 5% OCV, 20 ps | >= 0 ps at 0.689 ns (1.6 at 0.625 ns) | +47.5 / +27.8 | +9.0 / +27.2 | +9.0 / +27.3 | +26.4 / +44.9 |
| Hold slack, SS, 8 ps | >= 0 ps | +19.8 / +37.4 | +21.9 / +38.9 | +21.9 / +38.9 | +21.6 / +19.1 |
| Hold slack, TT | >= 0 ps | +11.9 / +21.5 | +14.0 / +21.5 | +14.0 / +21.5 | +9.1 / +10.6 |
| Hold slack, FF | >= 0 ps | +8.4 / +8.8 | +7.9 / +13.2 | +7.9 / +12.1 | +4.5 / +8.9 |
| Modes | func, shift | both pass | both pass | both pass | both pass |
| Flat timing [check-flat] | >= 0 ps | setup +41.6 SS, hold +6.2 FF | setup +5.9 SS, hold +8.0 FF | setup +5.9 SS, hold +8.0 FF | setup +15.7 SS, hold +8.7 FF |
| Kit-update barred cells [check-forecast, check-eco-banned] | none from 1.0 on | 12,429 / 747 (forecast) | 0 / 0 | 0 / 0 | 0 / 0 |
| ID register [bench] | a new value for each release from 1.3 on | 0x41525301 | 0x41525301 | 0x41525305, bit 0 moved in metal [check-span-flip] | 0x41525306, constant logic |
| Spare cells [check-spare] | grid of about 30 um and dense blocks | none | none | 394 / 1,525 (7 of release 1.4's lane spares removed), of which 22 / 6 taken | none |
| Throughput [bench] | 4 pixels/cycle | 4.0 (test=workload) | 4.0 | 4.0 | 4.0 |
| Latency, read slot to east edge [check-latency] | fixed, equal, <= 15 | 15 cycles, every lane and row | RTL unchanged | 15 cycles, patched bench | 15 cycles, patched bench |
| Testbench [bench] | every run passes | pass | pass | pass, cfg_stop at the renderer's 8-row lead | pass at 0.625 and 0.627 ns, cfg_stop at the 8-row lead |
| SLVT share [check-slvt] | <= 35% | 29.6% / 10.1% | 17.1% / 9.8% | 16.9% / 8.9% | 25.8% / 15.8% |
| Floorplan utilization [check_floorplan] | sized at 63% / 62% | 62.0% / 61.9% | outline kept | outline kept | 63.53% (open) / 61.96% |
| Die, fixed at RTL freeze [goals, frozen] | rectangle, area goal | 150.498 x 109.620 um (16,498 um2) / 639.522 x 178.740 um (114,308 um2) | same (frozen check) | same (frozen check) | same, top pins and order as 1.1 (frozen check) |
| Channels between lanes [check_floorplan] | <= 12 um | 11.07 um | same | same | same |
| Routing layers [routing] | lane M1-M6, top M1-M7 | M2-M6 / M2-M7, grid M7-M9 | same | same | same |
| Static IR drop, VDD, VSS | lane 1.0%, top 2.0% | 0.84%, 0.77% / 1.19%, 1.50% | 0.84%, 0.77% / 1.21%, 1.52% | 0.84%, 0.77% / 1.21%, 1.52% | 0.97%, 0.84% / 1.31%, 1.66% |
| DRC / LVS | no error beyond a stock block's | pass / pass (36 of 176, 231 of 1,152 windows) | pass / pass | pass / pass | pass / pass |
| Power, workload | -- | 116.2 / 490.6 mW (4.29 W/mm2) | 117.6 / 496.5 mW | 117.6 / 496.5 mW | 128.3 / 541.7 mW |
| Synthesized cells [size] | plan 70,000 / 20,000 | 33,573 / 7,432 | same netlist | 33,363 (patched lane as the frozen one) / 7,472 (patched reference) | 34,363 / 7,489 |
| Placed cells, no fill or taps | about 300,000 in all | 40,786 / 15,024 (178,168 in all) | 52,235 / 16,079 (225,019 in all) | 52,702 / 17,684 (228,492 in all), 73 / 0 added (44 of them buffer taps), 7 / 0 removed | 42,071 / 15,040 (183,324 in all) |

## 3. Open items

The following items stay listed in [signoff/pending](signoff/pending), in the
release history or here.

- The `make signoff` run of commit 5f0328f was started twice in the same
  fresh clone. The first start built every lane layout and the first stages
  of the top's, and was stopped by hand after 12 minutes, when its lane runs
  read the lock as not applicable because the clone had no locked limits
  beside it. The second start, with the limits in place, built the rest and
  ran all four sign-off runs and the project checks (release history,
  section 8.2). Its final DEFs are byte for byte those of the development
  build.
- Release 1.5's lane mend adds 73 cells in free sites and removes 7, so it
  changes the lane's base layers, and every mask of the lane is new. The
  top's change stays in the metal layers.
- Releases 1.0 to 1.4, the grade's 1.2 included, carry RTL faults that
  releases 1.5 and 1.6 mend (section 1), and are no longer judged by `make
  signoff`.
- The grade's lane fills 63.53% of its core at the floorplan in release 1.6
  (63.58% in release 1.2), 0.03 points above the window for which release
  1.0's fixed outline was sized, because the kit update's bars make the logic
  5% larger. Placed at 69.6%, it routes clean. The outline is kept for the
  drop-in.
- Mutants 95, 98 and 101 survive in the lanes of releases 1.5 and 1.6, and 91
  and 101 at the tops of the earlier releases. They change no port under any
  stimulus the interface allows ([tb/README.rst](tb/README.rst)).
- The sign-off command takes the path from the `hresetn` pin to the bridge's
  `pending` register of releases 1.4 to 1.6 on its written reason and does not
  verify it. A fall of `hresetn` inside that register's setup window may still
  start the request.
- The unit bench `tb_span_release` runs strips of two rows with a row step of
  1.0 and base rows below 2,016, loads the banks itself and runs one seed
  (Release 1.5 ECO record, section 4). On release 1.2's RTL the `cfg_stop`
  run stops at release 1.4's strip, so its later strips run there only by
  hand. Every run other than `cfg_stop` keeps the renderer's earlier rule of
  7 rows ahead.
- With the installed Verilator the optimizer dropped the error counts of one
  of release 1.4's unit benches, which the bench now avoids. The other
  benches were not checked for the same fault.
- The spare trial leaves its new registers off the scan chains and was not
  run through DRC, LVS or equivalence.
- The limits of every release (whole-level repair in the kit ECO, sampled
  DRC and LVS windows, black-box SRAMs with typical-only views, the IR
  model's lane current at its straps) are in the
  [release history](runs/releases.rst), section 11.

## 4. Build and test

    make ci

CI calls it from `.ci/run`. It runs the reference-model tests and, at both
levels, the sign-off command's lock, design, bench, coverage and mutant
checks, layout to detailed routing, the gates, equivalence and the project
checks. The ECOs of releases 1.0, 1.1 and 1.3 to 1.5 run with their checks,
releases 1.3 to 1.5 as a group of their own once release 1.1's top exists,
and release 1.6's layout, benches, variants and fault tests run as a group
apart. The [release history](runs/releases.rst), section 9, lists the steps.
A clean run of commit 7a4afd2 passed its 55 steps in 93 minutes, beside the
top-level sign-off runs of `make signoff`. Later commits change documents
only.

`make signoff` rebuilds every level from the frozen release through every ECO
to release 1.5, and release 1.6 under build/grade_fix, then runs the whole
sign-off of both levels of both releases and their project checks.
`SIGNOFF_ARGS` takes `--record` or `--release`, never both. `make
signoff-history` judges releases 1.0 to 1.4 as `make signoff` did up to
release 1.4, and release 1.2's layout runs only there and at its release
commit d834442. `make handoff` collects the hand-off views of releases 1.5
and 1.6, and `make handoff-history` those of the earlier releases. `make
spare-trial` rebuilds release 1.1's change from release 1.3's spares in metal
and judges it. An earlier release 1.5, which mended the bank release in metal
from 50 spares and only for a `ROW_LO` outside -8 to -1, runs at commit
ce93e1d. `make model` runs the Murphi models of the bank ownership
protocol. These targets run outside CI.

## 5. Tools

The project needs the installed sign-off command `signoff`, the synthesis
tool, router, simulator and equivalence checker of
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3
and, for the Murphi models, Debian's `rumur` package.
