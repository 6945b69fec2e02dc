# Anamorphic Reference Resampler (ARS)

The resampler maps the rendered reference image of one swath group of a
reticle die-to-database inspection ASIC onto the sensor grid. It applies x and
y scales of 0.875 to 1.125, a rotation of up to 2 mrad that changes linearly
across the slit, and per-segment field corrections. It delivers four 10-bit
pixels per cycle at 1.45 GHz, or at 1.6 GHz in release 1.2's speed grade.
Release 1.3 adds spare cells at both levels and an `ID` revision that the
metal layers alone can change, and release 1.4 mends three RTL faults in those
metal layers. On
ASAP7, four hardened lane partitions (`ars_lane`, 12 `fakeram7_256x32` and 2
`fakeram7_128x64` each) sit under a top level (`ars_top`, 2
`fakeram_256x64`), 58 SRAMs in all.

![Routed top level of release 1.2 with its four lanes](doc/img/ars_top_1600_routed.png)

![Release 1.3's top: grid spares in blue, dense blocks in red, revision cells in green](doc/img/ars_top_spare_placed.png)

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
| 1.1, `STATUS` fields by ECO | 254b801 | SIGNOFF PASS under the release bars in all five runs, all project checks passing | 125 min, [Release 1.1 ECO record](runs/status_eco.rst) |
| 1.2, 1.6 GHz grade | d834442 | SIGNOFF PASS under the release bars in all seven runs (`ars_lane_1600` and `ars_top_1600` with 1.0 and 1.1), all project checks of the four releases passing, with the grade lane's utilization listed open | 129 min, [Release 1.2 sign-off run](runs/release12_signoff.rst) |
| 1.3, spares and metal revision | 7692d1a | SIGNOFF PASS under the release bars in all nine runs (`ars_lane-spare` with 30 checks, `ars_top-spare` with 31), all project checks of the five releases passing, with the grade lane's utilization listed open | 177 min, [Release 1.3 ECO record](runs/spare_eco.rst), [spare trial](runs/spare_trial.rst) |
| 1.4, RTL mends in metal | d270b8b | SIGNOFF PASS under the release bars in whole runs of `ars_lane-fix` (30 checks) and `ars_top-fix` (31) in the development build, `make checks-fix` passing; no `make signoff` of a fresh clone, and the earlier releases not judged again | [Release 1.4 ECO record](runs/fix_eco.rst), [release history](runs/releases.rst) section 6 |

## 2. Targets and results

The figures below come from the release 1.3 sign-off run of commit
7692d1a, and those of release 1.4 from its whole runs and `make checks-fix`
in the development build of commit d270b8b. Each heading names its runs in
the [run table](runs/table.csv) (`*` is `lane` or `top`). Cells give lane /
top, and releases 1.1, 1.3 and 1.4 the top on their own lanes. Bracketed checks named `check...` are project
checks of the run. Other bracketed checks, and rows without one, come from
`signoff`.

| Target | Required | Frozen, `*_release13s_frozen` | 1.0, `*_release13s_eco` | 1.1, `top_release13s_status` | 1.2 at 0.625 ns, `*_release13s` | 1.3, `*_release13s_spare` | 1.4, `*_fix_record` |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Setup slack, SS, 5% OCV, 20 ps | >= 0 ps at 0.689 ns (1.2 at 0.625 ns) | +47.5 / +27.8 | +9.0 / +27.2 | +27.1 | +19.6 / +19.1 | +9.0 / +27.3 | +9.0 / +27.3 |
| Hold slack, SS, 8 ps | >= 0 ps | +19.8 / +37.4 | +21.9 / +38.9 | +38.9 | +26.7 / +20.5 | +21.9 / +38.9 | +21.9 / +38.9 |
| Hold slack, TT | >= 0 ps | +11.9 / +21.5 | +14.0 / +21.5 | +21.5 | +16.2 / +11.6 | +14.0 / +21.5 | +14.0 / +21.5 |
| Hold slack, FF | >= 0 ps | +8.4 / +8.8 | +7.9 / +13.2 | +12.0 | +9.9 / +9.1 | +7.9 / +12.1 | +7.9 / +12.1 |
| Modes | func, shift | both pass | both pass | both pass | both pass | both pass | both pass |
| Flat timing [check-flat] | >= 0 ps | setup +41.6 SS, hold +6.2 FF | setup +5.9 SS, hold +8.0 FF | setup +5.9 SS, hold +8.0 FF | setup +10.0 SS, hold +9.8 FF | setup +5.9 SS, hold +8.0 FF | setup +5.9 SS, hold +8.0 FF |
| Kit-update barred cells [check-forecast, check-eco-banned] | none from 1.0 on | 12,429 / 747 (forecast) | 0 / 0 | 0 | 0 / 0 | 0 / 0 | 0 / 0 |
| `ID` register [bench] | a new value for each release from 1.3 on | `0x41525301` | `0x41525301` | `0x41525301` | `0x41525301` | `0x41525303`, bits 7:0 in metal [check-spare-flip] | `0x41525304`, bits 2:0 moved in metal [check-fix-flip] |
| Spare cells [check-spare] | grid of about 30 um and dense blocks | none | none | none | none | 401 / 1,525 | 401 / 1,525, of which 29 / 6 taken |
| Throughput [bench] | 4 pixels/cycle | 4.0 (`test=workload`) | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 |
| Latency, read slot to east edge [check-latency] | fixed, equal, <= 15 | 15 cycles, every lane and row | RTL unchanged | 15 cycles, patched bench | 15 cycles | 15 cycles, patched bench | 15 cycles, patched bench |
| Testbench [bench] | every run passes | pass | pass | pass | pass, `strips` at 0.625 ns with the grade's bench patch | pass | pass, with `top_rows` and `cfg_stop` |
| SLVT share [check-slvt] | <= 35% | 29.6% / 10.1% | 17.1% / 9.8% | 9.8% | 25.9% / 17.3% | 17.0% / 9.0% | 17.0% / 8.9% |
| Floorplan utilization [check_floorplan] | sized at 63% / 62% | 62.0% / 61.9% | outline kept | outline kept | 63.58% (open) / 61.96% | outline kept | outline kept |
| Die, fixed at RTL freeze [goals, frozen] | rectangle, area goal | 150.498 x 109.620 um (16,498 um2) / 639.522 x 178.740 um (114,308 um2) | same (frozen check) | same (frozen check) | same, top pins and order as 1.1 (frozen check) | same (frozen check) | same (frozen check) |
| Channels between lanes [check_floorplan] | <= 12 um | 11.07 um | same | same | same | same | same |
| Routing layers [routing] | lane M1-M6, top M1-M7 | M2-M6 / M2-M7, grid M7-M9 | same | same | same | same | same |
| Static IR drop, VDD, VSS | lane 1.0%, top 2.0% | 0.84%, 0.77% / 1.19%, 1.50% | 0.84%, 0.77% / 1.21%, 1.52% | 1.21%, 1.52% | 0.93%, 0.84% / 1.32%, 1.66% | 0.84%, 0.77% / 1.21%, 1.52% | 0.84%, 0.77% / 1.21%, 1.52% |
| DRC / LVS | no error beyond a stock block's | pass / pass (36 of 176, 231 of 1,152 windows) | pass / pass | pass / pass | pass / pass | pass / pass | pass / pass |
| Power, workload | -- | 116.2 / 490.6 mW (4.29 W/mm2) | 117.6 / 496.5 mW | 496.5 mW | 128.4 / 542.5 mW | 117.6 / 496.5 mW | 117.6 / 496.5 mW |
| Synthesized cells [size] | plan 70,000 / 20,000 | 33,573 / 7,432 | same netlist | 7,482 (patched reference) | 34,438 / 7,571 | same lane netlist / 7,658 (patched reference) | 34,521 (patched lane as the frozen one) / 7,488 (patched reference) |
| Placed cells, no fill or taps | about 300,000 in all | 40,786 / 15,024 (178,168 in all) | 52,235 / 16,079 (225,019 in all) | 16,102 (225,042 in all) | 42,400 / 15,526 (185,126 in all) | 52,636 / 17,684 (228,228 in all) | 52,636 / 17,684 (228,228 in all), none added |

## 3. Open items

Releases 1.0 to 1.3 are signed off by a `make signoff` of a fresh clone.
Release 1.4 passed whole sign-off runs of both its levels under the release
bars in the development build, and no `make signoff` of a fresh clone judged
it. The following items stay listed in
[signoff/pending](signoff/pending) or in the release history.

- The grade's lane fills 63.58% of its core at the floorplan, 0.08 points
  above the window for which release 1.0's fixed outline was sized, because
  the kit update's bars make the logic 5% larger. Placed at 68.8%, it routes
  clean. The outline is kept for the drop-in.
- Mutants 95, 98 and 101 survive in the grade's lane, and 91 and 101 at its
  top. They change no port under any stimulus the interface allows
  ([tb/README.rst](tb/README.rst)), and the testbench is locked.
- The `strips` run at 0.625 ns is in the top's sign-off bench only, because
  a bench holds twelve runs. The lane's bench runs it at 0.627 ns.
- Releases 1.0 to 1.3 and the 1.6 GHz grade carry three RTL faults that
  release 1.4 mends: a row set that starts at source row 2,040 or above reads
  the wrong rows, a write cut by `hresetn` before its data-phase edge can land
  with other data, and one lane with a `CFG_ERR` set of more than nine rows
  stops the block (specification, section 8.7). The grade has no spare cells,
  so its mend needs a new layout of both levels.
- The sign-off command takes release 1.4's path from the `hresetn` pin to the
  bridge's `pending` register on its written reason and does not verify it.
  A fall of `hresetn` inside that register's setup window may still start the
  request.
- With the installed Verilator the optimizer dropped the error counts of one
  of release 1.4's unit benches, which the bench now avoids. The other
  benches were not checked for the same fault.
- Releases 1.0 to 1.2 read the same `ID`, so software cannot tell them apart.
  Releases 1.3 and 1.4 read `0x41525303` and `0x41525304`.
- The spare trial leaves its new registers off the scan chains and was not
  run through DRC, LVS or equivalence. The `sched` block's farthest spare
  stands 20.0 um from its registers, at the block's limit.
- The limits of every release (whole-level repair in the kit ECO, sampled
  DRC and LVS windows, black-box SRAMs with typical-only views, the IR
  model's lane current at its straps) are in the
  [release history](runs/releases.rst), section 8.

## 4. Build and test

    make ci

CI calls it from `.ci/run`. It runs the reference-model tests and, at both
levels, the sign-off command's lock, design, bench, coverage and mutant
checks, layout to detailed routing, the gates, equivalence and the project
checks. The ECOs of releases 1.0, 1.1, 1.3 and 1.4 run with their checks,
releases 1.3 and 1.4 as a group of their own once release 1.1's top exists,
and release 1.2's steps, its bench at three periods and the two RTL variants
that must fail included, run as a group apart. Release 1.4's checks include
its fault tests, which must pass on release 1.4 and fail on release 1.3. The [release history](runs/releases.rst),
section 7, lists the steps. A clean run of commit d270b8b passed its 49 steps
in 75 minutes, beside a whole sign-off run of release 1.4's top.

`make signoff SIGNOFF_ARGS=--release` rebuilds the six releases (1.2 under
build/grade) and runs the whole sign-off of each level and variant, then the
route gates, equivalence and every project check. Under `-j4` the four lane
runs go first, then two top-level runs at a time. `SIGNOFF_ARGS` takes
`--record` or `--release`, never both. `make handoff` collects each
release's hand-off views, 1.1's for the top alone. `make spare-trial`
rebuilds release 1.1's change from release 1.3's spares in metal and judges
it. `make model` runs the Murphi models of the bank ownership protocol. These
four run outside CI.

## 5. Tools

The project needs the installed sign-off command `signoff`, the synthesis
tool, router, simulator and equivalence checker of
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout, Python 3
and, for the Murphi models, Debian's `rumur` package.
