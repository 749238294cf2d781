Clock gate copies with escaped names (route-4)
==============================================

Route-4 is one ``make signoff`` on a clean clone of commit 0b79f7f with an empty build folder,
6 threads to placement and 8 after it. Its flow is route-3's with the fix of commit dfafc3d: the
clock gate copies of the tree stage keep the escaped brackets of their names
(``g_client\[4\].u_desc_queue.u_head_gate.u_cell_region1``). The run was started at the same
time as the clock work of route-5 and ran beside it; route-5 is the closure run.

Results
-------

* The flow reached GDS and the views in 3 h 0 min of wall time, the sign-off run took 44 min
  and the own checks, read-back and proof 28 min more. Global route had no overflow, and
  detailed routing took 53.8 minutes with no violation. The first ECO route stopped once on
  DRT-1231 at ``g_client[1].bist_address[1]$_DFF_P_/SE``, as in route-3, and the restart routed it
  clean.
* Final timing on the extraction: setup +9.3 ps at SS, hold met in every mode at SS and FF.
* Sign-off (``signoff run signoff/gfpm.toml -j 6 --record``): ``SIGNOFF PASS gfpm: 28 passed``.
  Parasitics, power and ir, which failed on route-3's names, passed: no net without parasitics at
  SS, TT or FF, 225.7 mW on the workload at TT, and a static drop of 1.638% on VDD (11.5 mV at
  ``g_client[2].u_desc_queue.u_sram.u_macro``) and 1.788% on VSS (12.5 mV at
  ``g_client[5].u_desc_queue.u_sram.u_macro``) against 3%.
* The project's own checks: SLVT 3.74%, macro paths 61 ps worst, scan shift of all 16 chains,
  four-state simulation, the views' read-back and the mutant proof passed, and every bad input
  was refused. The clock check failed at SS: ``g_client[1].u_buffer.u_sram_lo.write_data_q[9]``
  took its clock 39.0 ps after the mean of 281.7 ps (FF: 23.9 ps, pass). Its detailed route had
  it 38.9 ps late already, so the ECO did not cause it. Route-5 takes this up.

Route-4's database is not the release's: its port register misses the project's clock check.
