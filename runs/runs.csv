run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,design_area_um2,record
place-1,ecmp_lane,placement,105.8,0.0,not timed,not routed,not routed,8497,runs/2026-12-22-place.rst
place-1,ecmp_maint,placement,5.3,0.0,not timed,not routed,not routed,9736,runs/2026-12-22-place.rst
place-1,ecmp_top,placement,30.5,0.0,not timed,not routed,not routed,90227,runs/2026-12-22-place.rst
route-lane-1,ecmp_lane,detailed route,50.6,0.0,6.4 (FF),0,0,8679,runs/2026-12-22-ecmp_lane-route.rst
signoff-lane-2,ecmp_lane,sign-off PASS,50.6,0.0,6.4 (FF),0,0,8679,runs/2026-12-22-ecmp_lane-signoff.rst
route-maint-1,ecmp_maint,detailed route (1 marker),22.7,0.0,9.5 (FF),0,1,9903,runs/2026-12-22-ecmp_maint-route.rst
route-lane-2,ecmp_lane,detailed route and ECO,80.0,0.0,9.5 (FF),0,0,8691,runs/2026-12-22-rebuild.rst
signoff-lane-3,ecmp_lane,sign-off PASS,80.0,0.0,9.5 (FF),0,0,8691,runs/2026-12-22-rebuild.rst
route-maint-2,ecmp_maint,ECO route (34 markers),24.1,0.0,-3.2 (FF),0,34,not kept,runs/2026-12-22-rebuild.rst
route-maint-3,ecmp_maint,detailed route (ECO passed unchanged),9.0,0.0,20.4 (FF),0,0,9988,runs/2026-12-22-rebuild.rst
cts-top-1,ecmp_top,clock tree (stopped in hold repair),not timed,not timed,-139.8 (FF),not routed,not routed,not kept,runs/2026-12-22-rebuild.rst
signoff-maint-1,ecmp_maint,sign-off FAIL (slew; VSS drop),9.0,0.0,20.4 (FF),0,0,9988,runs/2026-12-22-rebuild.rst
signoff-maint-2,ecmp_maint,sign-off FAIL (clock slew; M5 pitch 2.7 um trial),12.0,0.0,22.9 (FF),0,0,9999,runs/2026-12-22-top-clock.rst
cts-maint-3,ecmp_maint,global route (leaf buffers moved; stopped),12.5,0.0,16.9 (FF),0,not routed,not kept,runs/2026-12-22-top-clock.rst
signoff-maint-3,ecmp_maint,sign-off FAIL (VSS drop),5.4,0.0,21.1 (FF),0,0,9990,runs/2026-12-22-top-clock.rst
signoff-lane-4,ecmp_lane,sign-off PASS,80.0,0.0,9.5 (FF),0,0,8691,runs/2026-12-22-top-clock.rst
cts-top-2,ecmp_top,clock tree (stopped in hold repair),not timed,not timed,-90.1 (SS),not routed,not routed,not kept,runs/2026-12-22-top-clock.rst
cts-top-4,ecmp_top,clock tree (trial: 14601 hold buffers),12.7,0.0,12.8 (FF),not routed,not routed,not kept,runs/2026-12-22-top-clock.rst
cts-top-5,ecmp_top,clock tree (15716 hold buffers),10.7,0.0,13.3 (FF),not routed,not routed,90073,runs/2026-12-22-top-clock.rst
grt-top-1,ecmp_top,global route (stopped: overflow after 22 of 100 extra iterations),not timed,not timed,not timed,not converged,not routed,not kept,runs/2026-12-22-top-clock.rst
cts-top-6,ecmp_top,clock tree (12023 hold buffers at 5 ps margin),11.6,0.0,2.3 (FF),not routed,not routed,89804,runs/2026-12-22-top-clock.rst
grt-top-2,ecmp_top,global route (stopped: overflow after 21 of 100 extra iterations),not timed,not timed,not timed,not converged,not routed,not kept,runs/2026-12-22-top-clock.rst
cts-top-7,ecmp_top,clock tree (west strip 45 um trial),-46.7,not timed,2.9 (FF),not routed,not routed,not kept,runs/2026-12-22-top-clock.rst
grt-top-3,ecmp_top,global route (stopped: overflow after 21 of 100 extra iterations),not timed,not timed,not timed,not converged,not routed,not kept,runs/2026-12-22-top-clock.rst
cts-top-8,ecmp_top,clock tree (detour buffers; 11927 hold buffers),-36.5,not timed,2.3 (FF),not routed,not routed,not kept,runs/2026-12-22-top-clock.rst
grt-top-4,ecmp_top,global route (stopped: overflow after 36 of 100 extra iterations),not timed,not timed,not timed,not converged,not routed,not kept,runs/2026-12-22-top-clock.rst
grt-top-probe-5,ecmp_top,global route probe (3 iterations; lower layer adjustments),not timed,not timed,not timed,6681,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-probe-8,ecmp_top,global route probe (3 iterations; detours through two corridors),not timed,not timed,not timed,3280,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-probe-9,ecmp_top,global route probe on the placed database (3 iterations; lane 1 split over channels A and B),not timed,not timed,not timed,1259,not routed,not kept,runs/2026-12-23-top-route.rst
signoff-lane-5,ecmp_lane,sign-off (SIGNOFF PASS; rebuilt),80.0,0.0,9.5 (FF),0,0,8691,runs/2026-12-23-top-route.rst
signoff-maint-4,ecmp_maint,sign-off (FAIL: clock slew at TT; VSS drop open),17.7,0.0,16.7 (FF),0,0,not kept,runs/2026-12-23-top-route.rst
cts-top-9,ecmp_top,clock tree (new detours; 11976 hold buffers),-78.9,not timed,3.2 (FF),not routed,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-5,ecmp_top,global route (stopped after 46 of 100 extra iterations for the next fixes),not timed,not timed,not timed,not converged,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-probe-11,ecmp_top,global route probe on cts-top-10 (3 iterations),not timed,not timed,not timed,1032,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-probe-12,ecmp_top,global route probe on cts-top-10 (3 iterations; detour rounds; tie cells per load),not timed,not timed,not timed,314,not routed,not kept,runs/2026-12-23-top-route.rst
cts-top-10,ecmp_top,clock tree (reset copies; request regions swapped; diagnostic run outside make),-28.8,not timed,2.0 (FF),not routed,not routed,not kept,runs/2026-12-23-top-route.rst
cts-top-11,ecmp_top,clock tree (detour rounds; maintenance view with split leaves below the leaf),-27.3,not timed,2.8 (FF),not routed,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-6,ecmp_top,global route (stopped after 41 of 100 extra iterations for the next fixes),not timed,not timed,not timed,not converged,not routed,not kept,runs/2026-12-23-top-route.rst
cts-top-12,ecmp_top,clock tree (request groups 40 ps early; 10155 hold buffers),-27.0,not timed,3.8 (FF),not routed,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-7,ecmp_top,global route (failed: overflow 86 after 100 extra iterations),not timed,not timed,not timed,86,not routed,not kept,runs/2026-12-23-top-route.rst
signoff-maint-5,ecmp_maint,sign-off (OPEN: VSS drop 0.618%; clocks pass),26.5,0.0,20.9 (FF),0,0,not kept,runs/2026-12-23-top-route.rst
grt-top-8,ecmp_top,global route (79 overflow after 30 iterations; incremental route after repair unfinished after 50 minutes),-31.5,not timed,5.0 (stage estimate),79,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-probe-13,ecmp_top,global route probe on cts-top-12 (3 iterations; routing to M8 at zero capacity: M7 free over the partitions),not timed,not timed,not timed,198,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-13,ecmp_top,global route (failed: GRT-0116 at the incremental route after a full second pass; 107 overflow in the west strip),-31.5,not timed,5.0 (stage estimate),147,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-14,ecmp_top,global route (M7 over the partitions; stopped after over an hour in hold repair),11.0 (after setup repair),not timed,-106.5 (before repair),58,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-15,ecmp_top,global route (no congestion iterations in the repair; stopped after 50 minutes in hold repair),11.0 (after setup repair),not timed,-106.5 (before repair),58,not routed,not kept,runs/2026-12-23-top-route.rst
grt-top-16,ecmp_top,global route (no hold repair; detours after repair),-1003.8,-2525.3,-106.6 (FF),95,not routed,not kept,runs/2026-12-23-top-route.rst
route-top-1,ecmp_top,detailed route of grt-top-16 (stopped after 2 iterations),not timed,not timed,not timed,95,12585,not kept,runs/2026-12-23-top-route.rst
grt-top-17,ecmp_top,global route (committed flow: no detours after repair),-146.5,not timed,-66.8 (FF),125,not routed,not kept,runs/2026-12-23-top-route.rst
route-top-2,ecmp_top,detailed route of grt-top-17 (5274 markers after 9 iterations; not converging),not timed,not timed,not timed,125,5274,not kept,runs/2026-12-23-top-route.rst
cts-top-13,ecmp_top,clock tree (hold repair with HB4xp67: 4195 buffers for 3190 endpoints),-27.0,not timed,1.7 (FF),not routed,not routed,89800,runs/2026-12-23-top-first-pass.rst
grt-top-18,ecmp_top,global route (no overflow in either pass; hold left to the ECO),3.5,not timed,-32.0 (FF),0,not routed,89882,runs/2026-12-23-top-first-pass.rst
route-top-3,ecmp_top,detailed route of grt-top-18 (bounded at 12 iterations; 176 markers carried on),not timed,not timed,not timed,0,176,not kept,runs/2026-12-23-top-first-pass.rst
eco-top-1,ecmp_top,timing ECO on route-top-3 (global route to M7; 170 cells; 155 markers carried on),-677.5,-5291.3,4.6 (FF),0,155,89897,runs/2026-12-23-top-first-pass.rst
eco-top-2,ecmp_top,timing ECO on route-top-3 (global route one layer higher; 170 cells; 180 markers carried on),-1258.0,-3387.3,2.9 (FF),0,180,89897,runs/2026-12-23-top-first-pass.rst
signoff-top-1,ecmp_top,sign-off of eco-top-2 in both modes,-1258.0 (SS),not reported,-16.7 (FF),0,routing and drc fail,89897,runs/2026-12-23-top-first-pass.rst
flat-1,all levels,flat timing of the levels' sign-off netlists and parasitics,-1287.3 (SS),not reported,-13.2 (FF),0,not judged,not reported,runs/2026-12-23-top-first-pass.rst
signoff-lane-6,ecmp_lane,sign-off after the ECO stage changed (SIGNOFF PASS),80.0 (SS),not reported,9.5 (FF),0,0,1558,runs/2026-12-23-top-second-pass.rst
signoff-maint-6,ecmp_maint,sign-off after the ECO stage changed (SIGNOFF OPEN: ir),26.5 (SS),not reported,20.9 (FF),0,0,1419,runs/2026-12-23-top-second-pass.rst
crossings-1,ecmp_top,signoff --only crossings on eco-top-2's netlist,not timed,not timed,not timed,not routed,not judged,not reported,runs/2026-12-23-top-second-pass.rst
flat-test,all levels,flat timing bad input (lane 2's parasitics left out; FLAT FAIL FF by its verdict),not timed,not reported,-51.6 (FF),0,not judged,not reported,runs/2026-12-23-top-second-pass.rst
cts-top-14,ecmp_top,clock tree (trunk buffers 40 um apart; 3601 hold buffers),-20.4,not reported,-2.2 (FF),not routed,not routed,not reported,runs/2026-12-23-top-second-pass.rst
grt-top-19,ecmp_top,global route (slew repair after the second route),17.0,0.0,-27.8 (FF),0,not routed,89909,runs/2026-12-23-top-second-pass.rst
route-top-4,ecmp_top,detailed route of grt-top-19 (bounded at 20 iterations; 19 markers carried on),not timed,not timed,not timed,0,19,not kept,runs/2026-12-23-top-second-pass.rst
eco-top-3,ecmp_top,timing ECO on route-top-4 (SDC after SPEF; 532 cells; 125 markers carried on),-693.7,-9343.1,4.1 (FF),0,125,89962,runs/2026-12-23-top-second-pass.rst
signoff-top-2,ecmp_top,sign-off of eco-top-3 in both modes,-691.7 (SS),not reported,4.7,0,routing and drc open,89962,runs/2026-12-23-top-second-pass.rst
flat-2,all levels,flat timing of the levels' sign-off netlists and parasitics,-695.6 (SS),not reported,-11.0 (SS),0,not judged,not reported,runs/2026-12-23-top-second-pass.rst
clean-1,all levels,make -j2 signoff from a clean checkout (301 minutes),-691.7 (SS top),not reported,4.7 (top),0,not judged,not reported,runs/2026-12-23-top-second-pass.rst
ci-5,all,.ci/run on a fresh clone with an empty HOME (passed; about 6 minutes),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-24-top-third-pass.rst
rebuild-2,partitions,both partitions rebuilt from an empty build folder to their views,not reported,not reported,not reported,0,0,not reported,runs/2026-12-24-top-third-pass.rst
signoff-lane-7,ecmp_lane,sign-off of the rebuilt lane (SIGNOFF PASS),80.0 (SS),not reported,9.5 (FF),0,0,1558,runs/2026-12-24-top-third-pass.rst
signoff-maint-7,ecmp_maint,sign-off of the rebuilt maintenance partition (SIGNOFF OPEN: ir),26.5 (SS),not reported,20.9 (FF),0,0,1419,runs/2026-12-24-top-third-pass.rst
cts-top-15,ecmp_top,clock tree stage as cts-top-14 (trial checkout; 3601 hold buffers),-20.4,not reported,-2.2 (FF),not routed,not routed,not reported,runs/2026-12-24-top-third-pass.rst
cts-top-16,ecmp_top,clock tree trial: west strip fed from the port (padding goal 622.3 ps),not reported,not reported,not reported,not routed,not routed,not kept,runs/2026-12-24-top-third-pass.rst
cts-top-17,ecmp_top,clock tree trial: port feed and 50 um step without hub buffer (3741 hold buffers; stopped),-22.6,not reported,-1.8 (FF),not routed,not routed,not kept,runs/2026-12-24-top-third-pass.rst
cts-top-18,ecmp_top,clock tree trial: padding on SS and scaled FF (3931 hold buffers; stopped),-28.7,not reported,-3.0 (FF),not routed,not routed,not kept,runs/2026-12-24-top-third-pass.rst
cts-top-19,ecmp_top,clock tree: hub feed and 50 um step with the root ending at the hub (3634 hold buffers),-25.9,not reported,-0.6 (FF),not routed,not routed,not reported,runs/2026-12-24-top-third-pass.rst
grt-top-20,ecmp_top,global route of cts-top-19 with hold repair and M6 bands (8 slew pins),-33.8,-180.0,-7.2 (FF),0,not routed,89940,runs/2026-12-24-top-third-pass.rst
ci-6,all,.ci/run on a fresh clone with an empty HOME (passed; about 12 minutes beside the detailed route),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-24-top-third-pass.rst
route-top-5,ecmp_top,detailed route of grt-top-20 (300 markers after 15 of 20 iterations; running when recorded),not timed,not timed,not timed,0,300 (iteration 14),not kept,runs/2026-12-24-top-third-pass.rst
rebuild-3,ecmp_maint,rebuilt from synthesis to its views with the SRAM clock buffers moved to the M5 strap pairs,15.4 (SS),not reported,19.1 (FF),0,0,not reported,runs/2026-12-24-maint-drop.rst
signoff-maint-8,ecmp_maint,sign-off of rebuild-3 with the drop's pending row still listed (SIGNOFF FAIL: that row only),15.4 (SS),not reported,19.1 (FF),0,0,1429,runs/2026-12-24-maint-drop.rst
signoff-maint-9,ecmp_maint,sign-off of rebuild-3 (SIGNOFF PASS; static drop 0.46% VSS),15.4 (SS),not reported,19.1 (FF),0,0,1429,runs/2026-12-24-maint-drop.rst
route-top-6,ecmp_top,detailed route of grt-top-20 again (route-top-5 ended with its session; same marker counts; 130 markers carried on),-48.1 (SS extracted),not reported,-22.3 (SS extracted),0,130,89940,runs/2026-12-24-top-third-pass.rst
grt-trial-1,ecmp_top,scratch global route of the clock tree database with only the trunk on M6-M8 (no repair),-311.6,not reported,-56.9 (min),not reported,not routed,not kept,runs/2026-12-24-top-third-pass.rst
rebuild-4,ecmp_maint,rebuilt from synthesis after a comment change (identical figures),15.4 (SS),not reported,19.1 (FF),0,0,not reported,runs/2026-12-24-maint-drop.rst
signoff-maint-10,ecmp_maint,sign-off of rebuild-4 (SIGNOFF PASS; figures as signoff-maint-9),15.4 (SS),not reported,19.1 (FF),0,0,1429,runs/2026-12-24-maint-drop.rst
ci-7,all,.ci/run on a fresh clone with an empty HOME after the maintenance partition's change (passed; 7.6 minutes beside the detailed route),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-24-maint-drop.rst
eco-top-4,ecmp_top,ECO on route-top-6 (54 slew and 51 hold buffers; 181 markers carried on; 15 slew or capacitance misses),-13.6 (SS extracted),not reported,3.7 (FF extracted),0,181,not reported,runs/2026-12-24-top-third-pass.rst
final-top-4,ecmp_top,final stage of eco-top-4 (GDS; final report),-13.6 (SS),-23.8,-0.5 (FF),0,181,89949,runs/2026-12-24-top-third-pass.rst
signoff-top-3,ecmp_top,partial sign-off of final-top-4 (--only timing placement routing groups; no sign-off by rule; drc lvs ir and others not run),-13.6 (SS),not reported,passes (sign-off),0,not reported,not reported,runs/2026-12-24-top-third-pass.rst
flat-3,all,flat timing on signoff-lane-7 signoff-maint-10 and signoff-top-3 (insertion 702.8 ps and skew 106.6 ps at SS),-13.6 (SS),not reported,0.9 (SS) -3.2 (FF),not routed,not routed,not reported,runs/2026-12-24-top-third-pass.rst
signoff-top-4,ecmp_top,full sign-off of final-top-4 (SIGNOFF FAIL on a stale pending row only; open: routing drc lvs slack electrical; V6 spacing in the grid's via arrays and a VDD-VSS short at a router marker),-13.6 (SS),not reported,passes (sign-off),0,231 (sign-off routing) and 3142 (deck),89949,runs/2026-12-24-top-fourth-pass.rst
global-top-21,ecmp_top,fourth pass: global placement on the maintenance partition's new view (segmentation fault twice at the same point; workaround: -keep_resize_below_overflow 0),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-24-top-fourth-pass.rst
cts-top-20,ecmp_top,fourth pass to the clock tree stage: trunk step 100 um; non-leaf clock nets estimated as M6/M7 (padding goal 501.5 ps at SS on estimates),-16.7 (SS),-37.9,0.6 (FF),not routed,not routed,89661,runs/2026-12-24-top-fourth-pass.rst
grt-trial-2,ecmp_top,scratch: the trunk's nets alone marked for an incremental global route on M6-M8 (nothing was routed again),not timed,not timed,not timed,0,not routed,not kept,runs/2026-12-24-top-fourth-pass.rst
grt-trial-3,ecmp_top,scratch: the trunk's nets alone routed with set_nets_to_route on M6-M8 (trunk on M6/M7; every other net's route dropped),not timed,not timed,not timed,not reported,not routed,not kept,runs/2026-12-24-top-fourth-pass.rst
grt-top-21a,ecmp_top,global route stage of cts-top-20 with the clock layer range M6-M8 (by hand; stopped after 28 of 30 extra iterations of its first route),not timed,not timed,not timed,not reported,not routed,not kept,runs/2026-12-24-top-fourth-pass.rst
grt-top-21b,ecmp_top,as grt-top-21a with the clock layer range M5-M8 (stopped after its first route: overflow 227; registers 694.3 to 1310.5 ps at SS),-1059.7,not reported,-419.0 (min),227,not routed,not kept,runs/2026-12-24-top-fourth-pass.rst
pdn-trial-1,ecmp_top,power grid stage with an 80 nm V6 cut pitch on the fourth pass's floorplan (4997 M6-M7 arrays; 48 nm between cuts against 34),not timed,not timed,not timed,not routed,not routed,not kept,runs/2026-12-24-top-fourth-pass.rst
cts-top-21,ecmp_top,clock tree stage of the fourth pass's placement with the trunk step 100 um and the platform's clock estimate (M5) (by hand; padding goal 543.9 ps at SS on estimates),-18.0 (SS),-49.9,0.1 (FF),not routed,not routed,89768,runs/2026-12-24-top-fourth-pass.rst
cts-top-22,ecmp_top,make: the committed fourth-pass flow from synthesis to the clock tree stage (same padding as cts-top-21; 3760 hold buffers),-18.0 (SS),-49.9,0.1 (FF),not routed,not routed,89768,runs/2026-12-24-top-fourth-pass.rst
grt-trial-4,ecmp_top,scratch: first global route of cts-top-21 (100 um trunk stages; the root's first stage 218 ps at SS; registers 804.0 to 1124.6 ps at SS; step left),-629.3,not reported,-150.7 (min),21,not routed,not kept,runs/2026-12-24-top-fourth-pass.rst
grt-top-22,ecmp_top,make: global route stage of cts-top-22 (stopped in its first route after grt-trial-4),not timed,not timed,not timed,not reported,not routed,not kept,runs/2026-12-24-top-fourth-pass.rst
ci-8,all,.ci/run on a fresh clone with an empty HOME after the fourth pass's flow changes (passed; about 12 minutes beside the top's make),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-24-top-fourth-pass.rst
cts-top-23,ecmp_top,make: the fourth pass again from synthesis with the 50 um trunk step (goal 586.7 ps at SS on estimates; 3373 hold buffers),-25.6 (SS),-76.4,-1.5 (FF),not routed,not routed,89756,runs/2026-12-24-top-fourth-pass.rst
grt-top-23,ecmp_top,make: the fourth pass's global route stage again from its start (first route 87 minutes; stopped in its repair),-732.3 (SS before repair),not reported,-40.2 (before repair),41,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
slvt-trial-1,ecmp_top,scratch: cts-top-23's trunk buffers swapped to SLVT (partitions' pins latest 415.9 to 356.3 ps at SS on placement estimates),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
slvt-trial-2,partitions,scratch: the routed partitions' clock buffers swapped to SLVT (latest register at SS: lane 238.1 to 211.1 ps; maintenance 253.1 to 223.4 ps),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
cts-top-24,ecmp_top,make: fifth pass (SLVT trunk) from synthesis to the clock tree stage (goal 540.6 ps; registers 455.3 to 595.0 ps at SS on estimates; 2954 hold buffers),-12.5 (SS),not reported,-2.3 (FF),not routed,not routed,89711,runs/2026-12-25-top-fifth-pass.rst
grt-top-24,ecmp_top,make: the fifth pass's global route stage (stopped in its first route after GRT-0273),not timed,not timed,not timed,not reported,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
grt-diag-1,ecmp_top,scratch: first global route of cts-top-24 without congestion iterations,-94.2,not reported,-12.3,35890 (before iterations),not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
grt-diag-2,ecmp_top,scratch: first global route of cts-top-19 (third pass) without congestion iterations,not timed,not timed,not timed,3735 (before iterations),not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
maint-slvt-1,ecmp_maint,make: from synthesis with SLVT clock trees to its views (insertion 206.5 ps in the slow view),29.9 (SS),not reported,17.0 (FF),0,0,not reported,runs/2026-12-25-top-fifth-pass.rst
signoff-maint-11,ecmp_maint,full sign-off of maint-slvt-1 at 3 jobs (SIGNOFF PASS),29.9,not reported,17.0,0,0,not reported,runs/2026-12-25-top-fifth-pass.rst
lane-slvt-1,ecmp_lane,make: from synthesis with SLVT clock trees (the ECO's route left 10 clock-to-rail markers; stage failed),70.8 (SS before the ECO),not reported,1.1 (SS before the ECO),0,10,not reported,runs/2026-12-25-top-fifth-pass.rst
gpl-trial-1,ecmp_top,scratch: stock global placement on the SLVT maintenance view then the placement and clock tree stages (787 repair buffers; goal 516.3 ps; registers 431.5 to 573.3 ps at SS; 3345 hold buffers),-18.8 (SS),not reported,0.1 (FF),3501 (before iterations),not routed,89762,runs/2026-12-25-top-fifth-pass.rst
lane-slvt-2,ecmp_lane,make: the lane again with hold repaired to 25 ps at global route (its ECO added 4 hold and 1 repair buffer and routed clean; 15 slew pins stayed),37.1 (SS after the ECO),not reported,15.4 (after the ECO),0,0,not reported,runs/2026-12-25-top-fifth-pass.rst
signoff-lane-8,ecmp_lane,full sign-off of lane-slvt-2 at 4 jobs (SIGNOFF FAIL on electrical: 15 slew pins at SS),not reported,not reported,not reported,0,0,not reported,runs/2026-12-25-top-fifth-pass.rst
cts-top-25,ecmp_top,make: sixth pass from synthesis to the clock tree stage on maint-slvt-1 and lane-slvt-2 (goal 522.3 ps; registers 438.1 to 589.9 ps at SS on estimates; 3153 hold buffers),-26.4 (SS),not reported,-5.6 (SS),not routed,not routed,89736,runs/2026-12-25-top-fifth-pass.rst
grt-top-25,ecmp_top,make: the sixth pass's global route stage (registers 481.1 to 636.6 ps at SS),-45.5 (SS),not reported,-10.2 (FF),0,not routed,89897,runs/2026-12-25-top-fifth-pass.rst
lane-slvt-3,ecmp_lane,make: the lane's ECO with the slew buffers (segmentation fault in insert_buffer naming the new cell),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
ci-9,all,.ci/run on a fresh clone with an empty HOME after the sixth pass's flow changes (passed; about 16 minutes beside the lane's ECO),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
lane-slvt-4,ecmp_lane,make: the lane's ECO again with named slew buffers (4 nets buffered beside their drivers; route clean; 0 slew or capacitance violations),37.2 (SS),not reported,15.4,0,0,not reported,runs/2026-12-25-top-fifth-pass.rst
signoff-lane-9,ecmp_lane,full sign-off of lane-slvt-4 at 4 jobs (SIGNOFF PASS),37.2,not reported,15.4,0,0,not reported,runs/2026-12-25-top-fifth-pass.rst
grt-top-26,ecmp_top,make: the sixth pass's global route stage again on lane-slvt-4's views (registers 478.6 to 635.9 ps at SS after repair; 0 overflow; slew misses up to 557 ps on wire buffers),-87.5 (SS),-214.6,-11.0 (FF),0,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
grt-diag-3,ecmp_top,scratch: the core clock on placement estimates against a global route of grt-top-25's database (trunk to the taps 29.5 to 49.1 ps later at SS; taps' trees 0.1 to 6.3 ps),not timed,not timed,not timed,not reported,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
grt-trial-5a,ecmp_top,scratch: first global route of cts-top-26 with the flow's clock layer range M4 to M8 (repeats grt-top-26's first route; registers 484.5 to 653.6 ps at SS),-110.3,not reported,-26.1,0,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
grt-trial-5b,ecmp_top,scratch: as grt-trial-5a with the clock layer range M5 to M8 (registers 480.9 to 658.9 ps at SS; left),-244.5,not reported,-53.3,190,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
cts-top-26,ecmp_top,make: the sixth pass again from its floorplan to the clock tree stage on lane-slvt-4's views (the same figures as cts-top-25; lane insertion 193.743 ps),-26.4 (SS),not reported,-5.6 (SS),not routed,not routed,not reported,runs/2026-12-25-top-fifth-pass.rst
route-top-7,ecmp_top,make: the sixth pass's detailed route from grt-top-26 (2 h 12 min at 8 threads; 64 markers carried on; 31 of them M6 shorts at the lanes' edges),-72.0 (SS extracted),not reported,-29.4 (SS extracted),0,64,not reported,runs/2026-12-25-top-sixth-pass.rst
eco-top-5,ecmp_top,make: the sixth pass's ECO on route-top-7 (84 repair and 7 slew buffers and 44 hold buffers; 48 markers carried on; 10 slew or capacitance misses; registers 478.6 to 631.0 ps at SS),-79.8 (SS extracted),-79.8,4.1 (FF extracted),0,48,89918,runs/2026-12-25-top-sixth-pass.rst
revb-dev-1,ecmp_top,scratch build of the revision B stage on eco-top-4's final top with the result pins over the east half of the north edge (first route iteration 47269 violations; stopped),not timed,not timed,not timed,not reported,not routed,not reported,runs/2026-12-25-top-sixth-pass.rst
revb-dev-2,ecmp_top,the same with the result pins east of the maintenance partition (request inputs -63.5 ps to +10.0 ps at SS with 179 hold buffers made smaller; first route iteration 3675 violations; stopped for memory when eco-top-5 started),10.0 (SS request inputs; before routing),not reported,not timed,not reported,not routed,not reported,runs/2026-12-25-top-sixth-pass.rst
ci-10,all,.ci/run on a fresh clone with an empty HOME after the revision B stage was added (passed),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-sixth-pass.rst
flat-4,all,flat timing of the sixth pass on signoff-lane-9 signoff-maint-11 and the parasitics of signoff-top-5 (insertion 631.0 ps and skew 114.7 ps at SS; hold misses on lane result pins into u_result),-79.8 (SS),not reported,-5.7 (SS) -3.3 (FF),not routed,not routed,not reported,runs/2026-12-25-top-sixth-pass.rst
revb-6,ecmp_top,make: revision B on eco-top-5 to its final stage (33 hold buffers made smaller; request inputs -31.7 to +10.4 ps at SS before routing; route of 202 nets left 52 markers; its timing ECO added 29 cells and left 39 markers and no slew or capacitance pin; make check-revb passed with 0.10% of instances changed),-61.3 (SS extracted; after its timing ECO),not reported,3.6 (FF extracted),0,39,not reported,runs/2026-12-25-top-sixth-pass.rst
signoff-top-5,ecmp_top,full sign-off of eco-top-5 at 6 jobs (function and logic groups passed; ended by the kernel for memory in its DRC check; no verdict),not reported,not reported,not reported,not reported,not reported,not reported,runs/2026-12-25-top-sixth-pass.rst
signoff-top-5p,ecmp_top,sign-off of eco-top-5 with --only timing and layout at 4 jobs (SIGNOFF FAIL: clocks failed on one clock pin at TT; routing 48 markers and 6 shorts; 10 slew pins at SS; 1 setup endpoint),-79.8 (SS),-79.8,not reported,0,48,not reported,runs/2026-12-25-top-sixth-pass.rst
signoff-revb-1,ecmp_top,sign-off of revb-6 with --only logic at 8 jobs (SIGNOFF PARTIAL: size equiv structure rtl crossings and frozen pass),not timed,not timed,not timed,not reported,not reported,not reported,runs/2026-12-25-top-sixth-pass.rst
signoff-revb-2,ecmp_top,sign-off of revb-6 with --only timing at 8 jobs (electrical passes; slack fails at SS on revision A's setup path and on three request inputs by up to 14.8 ps; not ended when recorded),-61.3 (SS),-79.6,not reported,not reported,not reported,not reported,runs/2026-12-25-top-sixth-pass.rst
m7-diag-1,ecmp_top,scratch: the global router's M7 capacity over u_lane0 on the sixth pass's clock tree database (0.00 free tracks a gcell with M7 as the top layer; 4.82 with M8 in range at zero capacity),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
revb-diag-1,ecmp_top,scratch: the three request inputs that missed revision B's budget timed in every database of revb-6 (the timing ECO's HB4xp67 on each, judged without its wire at 107 ps and routed at 145 to 160 ps),-14.8 (SS),not reported,3.7 (FF before the ECO),not reported,not reported,not reported,runs/2026-12-25-top-seventh-pass.rst
handoff-1,ecmp_top,make handoff on the sixth pass (eco-top-5 and revb-6): abstract with the chip M7 tracks free (check passes; the whole-layer abstract fails) and timing models at SS TT and FF for both revisions (9 min 47 s at 4 threads),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
edge-diag-1,ecmp_top,scratch: the shapes of the sixth pass's shorts at the lanes' edges (12 M6 to M7 via stacks on 8 nets in the edge gcell columns) and the west-strip M3 short (a via pad of an off-grid M5 strap); global route with M7 keep-outs put no via in an edge column,not timed,not timed,not timed,8,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
clock-slew-1,ecmp_top,scratch: the clock pin slews of the sixth pass at SS TT and FF (one pin 61.5 ps at TT through a 102 um leaf wire of a 17-register group that the tree builder did not cluster),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
pass7-parts,partitions,make: the lane (7 um SRAM channels 119.988 x 133.920 um core) and the maintenance partition from synthesis to their views (lane ECO from -6.2 to +10.7 ps setup at SS by sizing; maintenance passed unchanged),10.7 (lane SS) 29.9 (maint SS),0.0,14.2 (lane FF) 17.0 (maint FF),0,0,not reported,runs/2026-12-25-top-seventh-pass.rst
integ-1,ecmp_top,scratch: clock arrival at the port registers of the sixth pass's final top at SS and FF (one corner a session; core_clk reference 537.5 ps at SS and 365.2 ps at FF),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
signoff-lane-10,ecmp_lane,full sign-off of pass7-parts at 3 jobs (SIGNOFF FAIL: static VDD drop 1.05% at a leaf clock buffer in the first SRAM channel; scan_in meets its first flop unbuffered; recorded setup and wire length moved),10.7 (SS),0.0,14.2 (FF),0,0,not reported,runs/2026-12-25-top-seventh-pass.rst
signoff-maint-12,ecmp_maint,full sign-off of pass7-parts at 3 jobs (SIGNOFF PASS),29.9 (SS),0.0,17.0 (FF),0,0,not reported,runs/2026-12-25-top-seventh-pass.rst
grt-top-27,ecmp_top,make: the seventh pass's top from synthesis to global route on pass7-parts (285.228 x 427.680 um; detours 192/102/97 loads; registers 462.0 to 634.1 ps at SS with 85.4 ps of skew; lanes' clock pins 331.7 to 409.0 ps; 4427 hold buffers at the clock tree stage),63.8 (SS),not reported,-10.0 (FF),0,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
ci-12,all,.ci/run on a fresh clone with an empty HOME after the seventh pass's flow changes (passed; 9.5 minutes beside the partitions' builds); ci-11 before it failed the grid check on the scan input buffer at global placement,not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
signoff-maint-13,ecmp_maint,full sign-off of pass7-parts-2 (scan input buffered; ECO added 1 hold buffer) at 3 jobs (SIGNOFF PASS),31.9 (SS),0.0,17.3,0,0,not reported,runs/2026-12-25-top-seventh-pass.rst
lane-7um-2,ecmp_lane,make: the lane with its clock pin on the inner edge (route clean; ECO buffered 11 scan outputs over their slew limit and its route left 26 markers after two tear-up rounds: clock root nets against the rails on M1/M2 and M3 shorts at the first channel's M5 straps; stage failed),9.0 (SS before the ECO),not reported,17.0 (before the ECO),0,26,not reported,runs/2026-12-25-top-seventh-pass.rst
lane-7um-3,ecmp_lane,make: the lane with M5 strap pairs on M3 tracks and a 15% slew margin before its ECO (ECO added one slew buffer and routed clean; 54.5% utilization by sign-off),15.4 (SS),0.0,17.5 (FF),0,0,not reported,runs/2026-12-25-top-seventh-pass.rst
signoff-lane-11,ecmp_lane,full sign-off of lane-7um-3 at 3 jobs (SIGNOFF FAIL on record only: setup and wire length moved from the recorded figures),15.4 (SS),0.0,17.5 (FF),0,0,not reported,runs/2026-12-25-top-seventh-pass.rst
grt-top-28,ecmp_top,make: the seventh pass's top from its floorplan to global route on lane-7um-3 and pass7-parts-2 at 12 threads (0 overflow; registers 486.1 to 671.0 ps at SS with 96.2 ps of skew; west-strip groups set the padding goal at 585.9 ps; 4421 hold buffers),68.3 (SS),not reported,-6.5 (SS) -1.9 (FF),0,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
signoff-lane-12,ecmp_lane,full sign-off of lane-7um-3 at 3 jobs with --record (SIGNOFF PASS; runs/signoff.csv renewed from it),15.4 (SS),0.0,17.5 (FF),0,0,not reported,runs/2026-12-25-top-seventh-pass.rst
ci-13,all,.ci/run on a fresh clone with an empty HOME at the seventh pass's records (passed; 22 minutes beside the top's detailed route),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
route-top-8,ecmp_top,make: the seventh pass's detailed route from grt-top-28 at 12 threads (0 markers after 8 iterations in 54 min; peak 19.0 GB),not timed,not timed,not timed,0,0,not reported,runs/2026-12-25-top-seventh-pass.rst
clk-exp-1,ecmp_top,scratch: the clock tree stage on grt-top-28's placement with the west strip fed from the root's first buffer (goal 538.9 ps against 585.9; registers 448.1 to 584.3 ps at SS with 63.3 ps of skew on placement estimates; 3602 hold buffers),79.7 (SS),not reported,-3.4 (SS) -3.3 (FF),not routed,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
ci-14,all,.ci/run on a fresh clone with an empty HOME after the clock change of clk-exp-1 (passed; 10 minutes beside the top's detailed route),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-25-top-seventh-pass.rst
eco-top-6,ecmp_top,the timing ECO of route-top-8 started by hand with the stage's script at 12 threads (read +56.4 ps setup at SS and -5.1 ps hold at FF with 36 slew or capacitance pins; first round added 105 cells and was routing when the session ended; no result),56.4 (SS before the ECO),not reported,-5.1 (FF before the ECO),not reported,not reported,not reported,runs/2026-12-25-top-seventh-pass.rst
pass8-parts,partitions,make: the lane and the maintenance partition from their committed files on the mended RTL (lane as in signoff-lane-12; maintenance ECO from -12.5 to +6.2 ps setup at SS),15.4 (lane SS) 6.2 (maint SS),0.0,17.5 (lane FF) 12.6 (maint FF),0,0,not reported,runs/2026-12-26-eighth-pass.rst
fn-1,all,signoff --only design bench coverage mutants on every level with the mended RTL and the new bench runs (all pass; top 28 of 30 and 18 of 20 mutants),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-eighth-pass.rst
signoff-lane-13,ecmp_lane,full sign-off of pass8-parts at 2 jobs (SIGNOFF FAIL: gatesim reset_phase from seed 3 and all ones; the bench's ring clock started at a random value),15.4 (SS),0.0,17.5 (FF),0,0,not reported,runs/2026-12-26-eighth-pass.rst
signoff-lane-14,ecmp_lane,full sign-off of pass8-parts with the bench's clocks declared at 0 (SIGNOFF PASS),15.4 (SS),0.0,17.5 (FF),0,0,not reported,runs/2026-12-26-eighth-pass.rst
signoff-maint-14,ecmp_maint,full sign-off of pass8-parts (SIGNOFF FAIL: clocks; 7 register clock pins at up to 101.03 ps at TT against 60 on one leaf across the SRAM column),6.2 (SS),0.0,12.6 (FF),0,0,not reported,runs/2026-12-26-eighth-pass.rst
pass8-maint-2,ecmp_maint,make: the maintenance partition's ECO again with the clock buffer gathered to its sinks (moved 21.2 um; 0 clock pins over 60 ps at TT),5.7 (SS),0.0,12.6 (FF),0,0,not reported,runs/2026-12-26-eighth-pass.rst
signoff-maint-15,ecmp_maint,full sign-off of pass8-maint-2 at 2 jobs with --record (SIGNOFF PASS),5.7 (SS),0.0,12.6 (FF),0,0,not reported,runs/2026-12-26-eighth-pass.rst
grt-top-29,ecmp_top,make: the top from synthesis to global route on pass8-parts (registers 437.4 to 590.4 ps at SS with 81.6 ps of skew; every channel cut within its tracks),30.1 (SS),not reported,-5.9 (SS) -10.4 (FF),0,not routed,not reported,runs/2026-12-26-eighth-pass.rst
route-top-9,ecmp_top,make: detailed route of grt-top-29 at 12 threads (0 markers after 4 iterations in 27 min; peak 18.2 GB),not timed,not timed,not timed,0,0,not reported,runs/2026-12-26-eighth-pass.rst
eco-top-7,ecmp_top,make: the ECO of route-top-9 (read -41.6 ps setup at SS on two lane 3 request key inputs; first round 138 cells and -45.8 ps after; stopped in its second round when the maintenance partition was built again),-45.8 (SS after the first round),not reported,5.0 (FF after the first round),not reported,not reported,not reported,runs/2026-12-26-eighth-pass.rst
grt-top-30,ecmp_top,make: the top from floorplan to global route on pass8-maint-2 (registers 433.8 to 576.1 ps at SS with 77.3 ps of skew and 103.2 ps at FF; every channel cut within its tracks; the fullest 81%),42.7 (SS),not reported,5.1 (SS) -4.0 (FF),0,not routed,not reported,runs/2026-12-26-eighth-pass.rst
route-top-10,ecmp_top,make: detailed route of grt-top-30 at 12 threads (0 markers),not timed,not timed,not timed,0,0,not reported,runs/2026-12-26-eighth-pass.rst
eco-top-8,ecmp_top,make: the ECO of route-top-10 (read -7.1 ps setup at SS and -9.0 ps hold at FF with 43 slew or capacitance pins; first round 178 cells and -96.3 ps after; its second round stopped at its first upsize on sta::equiv_cells; no database),-96.3 (SS after the first round),not reported,4.8 (FF after the first round),not reported,2 (first round),not reported,runs/2026-12-26-eighth-pass.rst
eco-top-9,ecmp_top,make: the ECO of route-top-10 again with sizing by cell family and its final stage (second round moved 3 buffers on one lane 3 request key path and sized up 9 drivers; 0 clock pins over 60 ps at TT; 6 slew pins at SS; registers 429.2 to 569.5 ps at SS with 76.2 ps of skew; SLVT 3.66%),18.6 (SS),0.0,4.8 (SS and FF),not reported,2 (shorts),88884,runs/2026-12-26-eighth-pass.rst
ci-15,all,.ci/run on a fresh clone with an empty HOME after the RTL mends and the bench runs (passed),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-eighth-pass.rst
ci-16,all,.ci/run on a fresh clone with an empty HOME at the eighth pass's records (passed; 4 min 46 s on an idle machine),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-eighth-pass.rst
signoff-top-6,ecmp_top,full sign-off of eco-top-9 at 4 jobs in 84 min (SIGNOFF FAIL: clocks port_skew/func/FF/core_clk 59.6 ps against 50 on 137 of 1485 port registers; routing and lvs find nothing under the pending shorts rows; record; electrical open on the 6 slew pins; drc passes on 250 of 1247 windows; slack 36 of 36),18.6 (SS),not reported,4.8 (FF),0,0 (sign-off's routing check),not reported,runs/2026-12-26-eighth-pass.rst
flat-5,all,flat timing of the eighth pass on signoff-lane-14 signoff-maint-15 and the parasitics of signoff-top-6 (SS: registers 420.8 to 569.5 ps and 71.3 ps of skew; FF: 101.1 ps of skew; setup miss on a lane 3 request mask input through six of the lane's hold buffers; FF hold miss on the req_hold output),-15.4 (SS),not reported,-3.3 (FF),not routed,not routed,not reported,runs/2026-12-26-eighth-pass.rst
mend-top-1,ecmp_top,scratch: a separate ECO session on the eco-top-9 database (drivers of the 6 slew nets to BUFx16f with a double width and spacing rule on M2 to M7; marker nets torn up); the router stopped twice on pins of untouched nets without an access point (DRT-1231); stopped in its third attempt,not timed,not timed,not timed,not reported,not reported,not reported,runs/2026-12-26-eighth-pass.rst
mend-top-2,ecmp_top,scratch: the same with the rule on M4 to M7 and 11 delay buffers taken out of 5 clock chains for the port window; the same two DRT-1231 stops; 752 markers after the third attempt's route; stopped in its first marker round,not timed,not timed,not timed,not reported,752,not reported,runs/2026-12-26-eighth-pass.rst
port-dry-1,ecmp_top,scratch: the ECO's port window step in memory on the eco-top-9 final database and its SPEF (11 delay buffers out of 5 chains; port registers from 59.8 to 39.3 ps of the mean at worst; hold then -17.1 ps at core_reset_n_reg; nothing written),18.6 (SS),not reported,-17.1 (after the step),not routed,not routed,not reported,runs/2026-12-26-eighth-pass.rst
eco-top-10,ecmp_top,make: the ECO of route-top-10 with its third round and the final stage (rounds 1 and 2 as eco-top-9; third round: 6 drivers to BUFx16f with a double width and spacing rule; 11 delay buffers out of 5 clock chains; 9 hold buffers; 2 markers left after two tear-up rounds; 3 slew pins at SS; registers 429.1 to 565.8 ps at SS with 72.5 ps of skew and 101.7 ps at FF),18.5 (SS),0.0,5.0 (FF),not reported,2,88886,runs/2026-12-26-eighth-pass.rst
revb-7,ecmp_top,make revb-final on eco-top-10: the chip-floorplan ECO's detailed route stopped on a pin of an untouched net without an access point (DRT-1231 at response_entry[140]_reg/SE; the stage has no retry); no database,not timed,not timed,not timed,not reported,not reported,not reported,runs/2026-12-26-eighth-pass.rst
ci-17,all,.ci/run on a fresh clone with an empty HOME at commit ff7749f (passed; 4 min 31 s beside the top's sign-off),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-eighth-pass.rst
flat-6,all,make flat-timing on signoff-lane-14 signoff-maint-15 and the parasitics of signoff-top-7 (SS: registers 420.8 to 565.8 ps and 68.5 ps of skew; FF: 101.1 ps of skew; setup miss on the lane 3 request mask input as in flat-5; FF hold miss on the req_hold output; the run without lane 2's parasitics failed as it must),-15.6 (SS),not reported,-11.8 (FF),not routed,not routed,not reported,runs/2026-12-26-eighth-pass.rst
eco-top-11,ecmp_top,make ecmp_top-eco at commit fd9487b: stopped in its first round to leave the cores to signoff-top-7's DRC since it could not end within the session (no database),not timed,not timed,not timed,not reported,not reported,not reported,runs/2026-12-26-eighth-pass.rst
scan-final-1,all,make scan-shift on the final databases of signoff-lane-14 signoff-maint-15 and eco-top-10 (SCAN-SHIFT PASS: every chain shifts its full length; the cut and bypassed lane copies fail as they must),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-eighth-pass.rst
final-check-1,all,scripts/check_floorplan.tcl with CHECK_FINAL on the maintenance partition's and the top's final databases alone (both pass: 53.3% and 73.3%); make check-final stops at the lane's 54.5%,not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-eighth-pass.rst
drt-probe-1,ecmp_top,scratch: detailed_route with nothing changed on the final database of eco-top-10 read from disk (fillers out; one iteration at 8 threads): stopped at once on DRT-1231 at response_entry[140]_reg/SE,not timed,not timed,not timed,not reported,not reported,not reported,runs/2026-12-26-eighth-pass.rst
signoff-top-7,ecmp_top,full sign-off of eco-top-10 at 4 jobs with --record in 77 min (SIGNOFF FAIL: routing 235 rule violations and drc 209 markers in 7 rules on M4 to M6 along the six nets with the third round's double width rule; electrical open on 3 slew pins; clocks with the port window pass; slack 36 of 36; lvs passes; runs/signoff.csv written),18.5 (SS),0.0,5.0,0,235 (sign-off's routing check),not reported,runs/2026-12-26-eighth-pass.rst
ci-18,all,.ci/run on a fresh clone with an empty HOME at commit e9d7fbf (passed; 4 min 33 s),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-eighth-pass.rst
bench-maint-1,ecmp_maint,signoff --only design bench on the mended sequencer (12 bench runs pass; create_order 784 lookups OK with the live next hop then 1180 NO_LIVE_MEMBER) and --only bench on commit 707f739 (create_order fails: OK with the down next hop 3034),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-ninth-pass.rst
drt-probe-2,ecmp_top,scratch: the route procedure of flow/route_access.tcl with nothing changed on the final database of eco-top-10 read from disk (4 threads): DRT-1231 at response_entry[140]_reg/SE; net9568 torn up and the route went into its first iteration; stopped by hand,not timed,not timed,not timed,not reported,not reported,not reported,runs/2026-12-26-ninth-pass.rst
maint-10,ecmp_maint,make: the maintenance partition from synthesis to its views on the mended sequencer (9542 cells after synthesis and 12461 routed; outline 217.566 um wide against 217.836; the ECO passed the routed database unchanged),32.1 (SS),0.0,16.9 (FF),0,0,not reported,runs/2026-12-26-ninth-pass.rst
signoff-maint-16,ecmp_maint,full sign-off of maint-10 at 3 jobs with --record (SIGNOFF PASS; mutants 27 of 30 and 17 of 20 in control with the survivors 4 19 27),32.1 (SS),0.0,17.0 (FF),0,0,not reported,runs/2026-12-26-ninth-pass.rst
grt-top-31,ecmp_top,make: the top from floorplan to global route on maint-10 (0 overflow in the congestion table; hold -3.2 ps at SS and -13.3 ps at FF on estimates),50.7 (SS),not reported,-13.3 (FF),0,not routed,not reported,runs/2026-12-26-ninth-pass.rst
route-top-11,ecmp_top,make: detailed route of grt-top-31 (0 markers after 6 iterations in 25.7 min at 12 threads; peak 18.4 GB),not timed,not timed,not timed,0,0,not reported,runs/2026-12-26-ninth-pass.rst
eco-top-12,ecmp_top,make: the ECO of route-top-11 at commit 429672d in three rounds (two DRT-1231 stops in round 1 and 1176 markers after the bounded route; 13 delay buffers out for the port window; 1178 markers at the end) and the final stage (28327 cells; 73.3%),27.2 (SS),0.0,4.1 (ECO) -5.3 (FF final report),not reported,1178 router markers,88869,runs/2026-12-26-ninth-pass.rst
drt-probe-3,ecmp_top,scratch: detailed_route with nothing changed on route-top-11's database read back (fillers out; 4 threads): pin access passed without a stop; stopped by hand in the first iteration,not timed,not timed,not timed,not reported,not reported,not reported,runs/2026-12-26-ninth-pass.rst
signoff-top-8,ecmp_top,full sign-off of eco-top-12 at 4 jobs with --record (SIGNOFF FAIL: routing and DRC on 1 V4 cut spacing error on clknet_0_core_clk_tap_net_6 and on the rows of signoff-top-7 that nothing fails under; levels on the lane's sign-off older than the sequencer change; electrical OPEN on 1 slew pin at 321.2 ps; slack clocks LVS IR and the function checks pass),27.2 (SS),0.0,4.1,not reported,1 routing violation 1 DRC marker,not reported,runs/2026-12-26-ninth-pass.rst
eco-top-13,ecmp_top,make: the ECO of route-top-11 at commit 044d1d0 (a route run again after DRT-1231 with 20 iterations): round 1 repeated eco-top-12's two stops and held at 1176 markers from iteration 4 to 20; stopped by hand in round 2 and the change reverted,not reported,not reported,1.6 (after round 1),not reported,1176 router markers,not reported,runs/2026-12-26-ninth-pass.rst
flat-7,all,make flat-timing on signoff-lane-14 signoff-maint-16 and the parasitics of signoff-top-8 (SS: registers 401.2 to 549.9 ps and 76.9 ps of skew; FF: 87.4 ps of skew and FLAT PASS; setup miss on a lane 3 request seed input; the run without lane 2's parasitics failed as it must),-16.9 (SS),not reported,7.3 (SS) 2.9 (FF),not routed,not routed,not reported,runs/2026-12-26-ninth-pass.rst
ci-19,all,.ci/run on a fresh clone with an empty HOME at the tree of commit 430dda6 (passed; 6 min 50 s beside the top's ECO and sign-off),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-ninth-pass.rst
signoff-lane-15,ecmp_lane,full sign-off of the lane's eighth-pass layout on the mended sequencer at 8 jobs with --record (SIGNOFF PASS; figures as signoff-lane-14),15.4 (SS),0.0,17.5 (FF),0,0,not reported,runs/2026-12-26-ninth-pass.rst
top-levels-1,ecmp_top,signoff --only levels after signoff-lane-15 and signoff-maint-16 (PASS 2 of 2),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-ninth-pass.rst
scan-final-2,all,make scan-shift on the final databases of signoff-lane-15 signoff-maint-16 and eco-top-12 (SCAN-SHIFT PASS; the cut and bypassed lane copies fail as they must),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-ninth-pass.rst
vt-final-2,all,make vt-share on the final databases (maintenance SLVT 1.66% and top 3.62%; the lane swapped to SLVT fails as it must),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-ninth-pass.rst
channels-2,ecmp_top,make check-channels on grt-top-31 (PASS; the fullest cut the south end of the column channel at 454 nets and 81% of 560),not timed,not timed,not timed,0,not routed,not reported,runs/2026-12-26-ninth-pass.rst
ci-20,all,.ci/run on a fresh clone with an empty HOME at commit fc01858 (passed; 4 min 23 s),not timed,not timed,not timed,not routed,not routed,not reported,runs/2026-12-26-ninth-pass.rst
