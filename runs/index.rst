Runs
====

Each row is a run that decided something. Slack is at the slow corner with the run's own parasitics. A dash means
that the run did not reach the stage that gives the figure. ``runs/signoff.csv`` holds each level's main figures
as the sign-off command wrote them with ``--record`` (``make signoff``), against which later runs are checked.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS func
     - TNS func
     - hold
     - overflow
     - DRC
     - cell area
   * - 01 first synthesis
     - partition
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 12,994 um2
   * - 02 first placement
     - partition
     - detailed placement
     - +105.9 ps
     - 0
     - -
     - -
     - -
     - 12,994 um2 before repair
   * - 03 first synthesis
     - top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,860 um2
   * - 04 area mapping
     - partition
     - detailed placement
     - +73.6 ps
     - 0
     - -
     - -
     - -
     - 9,212 um2 before repair
   * - 05 function sign-off
     - both
     - RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - 06 first placement, trial RTL
     - top
     - detailed placement
     - -404.0 ps
     - -74,289 ps
     - -
     - -
     - -
     - 6,075 um2 before repair
   * - 07 reworked RTL
     - top
     - detailed placement
     - -75.9 ps
     - -400 ps
     - -
     - -
     - -
     - 6,075 um2 before repair
   * - 08 timing fixes, 60 um band
     - top
     - detailed placement
     - -42.1 ps
     - -78.6 ps
     - -
     - -
     - -
     - 7,051 um2 before repair
   * - 09 clock tree and routing
     - partition
     - detailed route, fill
     - +16.7 ps
     - 0
     - +22.6 ps SS, +9.4 ps FF
     - 0
     - 0 (router)
     - 10,999 um2
   * - 10 first clock tree
     - top
     - clock tree, global route probe
     - -1,127.7 ps
     - -230,086 ps
     - +9.2 ps SS, -15.6 ps FF
     - 12,535
     - -
     - 11,086 um2
   * - 11 first sign-off run, layout and timing checks
     - partition
     - final, extracted
     - +7.6 ps
     - 0
     - -6.7 ps FF, +5.8 ps SS
     - -
     - 0 (routing check)
     - -
   * - 12 flow repairs, layout and timing checks
     - partition
     - final, extracted
     - +10.3 ps
     - 0
     - -5.1 ps FF, +12.9 ps SS
     - 0
     - 0 (routing check)
     - 11,117 um2
   * - 13 floorplan and clock branches
     - top
     - clock tree, global route probe
     - +9.6 ps
     - 0
     - +29.9 ps SS, +7.6 ps FF
     - 670
     - -
     - -
   * - 14 frozen RTL, first pass
     - partition
     - global route
     - +18.7 ps
     - 0
     - +24.8 ps SS, +13.8 ps FF
     - 0
     - -
     - -
   * - 15 first make signoff
     - partition
     - sign-off
     - +37.3 ps
     - 0
     - +6.4 ps SS, +1.6 ps FF
     - 0
     - 0
     - 11,816 um2
   * - 15 first make signoff
     - top
     - clock tree
     - -17.6 ps
     - -
     - +26.4 ps SS, +5.0 ps FF
     - -
     - -
     - -
   * - 16 top global route
     - top
     - global route
     - -8.7 ps after setup repair
     - -
     - -57.5 ps FF before repair
     - 0
     - -
     - -
   * - 17 partition second pass
     - partition
     - sign-off
     - +41.6 ps
     - 0
     - -8.3 ps FF (5 endpoints)
     - 0
     - 0
     - 11,807 um2
   * - 18 partition third pass
     - partition
     - sign-off
     - +41.5 ps
     - 0
     - +10.1 ps FF
     - 0
     - 0
     - 11,866 um2
   * - 18 top on early views
     - top
     - global route
     - -70.2 ps
     - -1,946.8 ps
     - -74.3 ps FF
     - 0
     - -
     - -
   * - 19 partition clock route in the ECO
     - partition
     - sign-off (pass)
     - +42.1 ps
     - 0
     - +9.3 ps FF
     - 0
     - 0
     - 11,867 um2
   * - 19 top trial on final views
     - top
     - detailed route (trial)
     - -99.6 ps (global route)
     - -2,137.4 ps (global route)
     - -65.3 ps FF (global route)
     - 0
     - 0 (router)
     - -
   * - 19 top on final views
     - top
     - global route
     - -245.9 ps
     - -1,855.0 ps
     - -11.0 ps FF
     - 0
     - -
     - -
   * - 20 partition rebuilt from an empty folder
     - partition
     - sign-off (pass)
     - +42.1 ps
     - 0
     - +9.3 ps FF
     - 0
     - 0
     - 11,867 um2
   * - 20 top trial on early views
     - top
     - global route (trial)
     - -34.8 ps
     - -275.5 ps
     - -23.9 ps FF
     - 0
     - -
     - -
   * - 20 top on final views
     - top
     - detailed route (0 violations)
     - +6.5 ps (global route)
     - 0 (global route)
     - -13.9 ps FF (global route)
     - 0
     - 0 (router)
     - -
   * - 21 partition rebuilt beside the top
     - partition
     - sign-off (pass)
     - +42.1 ps
     - 0
     - +9.3 ps FF
     - 0
     - 0
     - 11,867 um2
   * - 21 top, ECO on placement parasitics
     - top
     - ECO (second start, extracted; first start stopped on GRT-0703)
     - -109.9 ps (-56.8 ps before the ECO)
     - -517.2 ps, 30 endpoints
     - -2.6 ps FF, 1 endpoint (-27.6 ps before)
     - 0
     - 0 (router)
     - -
   * - 22 top, second ECO round (taken out)
     - top
     - second ECO round on run 21's ECO database (extracted)
     - -127.1 ps (-109.1 ps before it)
     - -57,506.7 ps, 1,512 endpoints
     - -12.5 ps FF, 1 endpoint
     - 0
     - 0 (router)
     - -
   * - 22 top, first whole sign-off run
     - top
     - sign-off of run 21's layout
     - -109.9 ps
     - -516.4 ps, 30 endpoints
     - -2.9 ps FF, 1 endpoint
     - 0
     - 0 (deck, 644 of 3,220 windows)
     - 12,071 um2
   * - 23 repairs, partition
     - partition
     - sign-off of the rebuilt layout
     - +42.1 ps
     - 0
     - +9.3 ps FF
     - 0
     - 0 (deck, 64 of 320 windows)
     - 11,867 um2
   * - 23 repairs, top
     - top
     - global route, setup repair after the hold repair (stopped for the record)
     - -203.8 ps (estimated, before that repair)
     - -83,022.7 ps, 1,369 endpoints
     - -229.2 ps FF before the hold repair
     - 0
     - -
     - -
   * - 24 top on the repaired RTL
     - top
     - detailed route, stopped after 18 iterations at 167 violations; cause of the global route's hold misses read
     - -96.4 ps (estimated, after the global route's setup stage)
     - -3,160.9 ps, 301 endpoints
     - -6.8 ps FF, 7 endpoints (-229.7 ps before the global route's repair)
     - 0
     - -
     - -
   * - 25 top, crossbar band spread at placement
     - top
     - GDS after the ECO (no sign-off run); global route overflow halved, hold repair 314 buffers
     - -256.5 ps (ECO stage's extraction); -233.0 ps at the global route
     - -37,940.4 ps, 781 endpoints (global route)
     - +3.9 ps FF (ECO stage's extraction)
     - 0
     - 0 (router)
     - -
   * - 26 sign-off of run 25's top
     - top
     - sign-off in every mode and corner (DRC left out), ``make check-flat``, own checks
     - -256.5 ps (sign-off); -273.4 ps flat
     - -123,140.7 ps, 1,684 endpoints
     - +4.6 ps FF (sign-off); +2.4 ps FF flat
     - -
     - not run
     - -
   * - 27 soft-input control south
     - top
     - global route, stopped in its last setup repair
     - -98.5 ps after the clock tree (estimated); -446.9 ps at the global route's last setup repair
     - -621.1 ps, 43 endpoints (clock tree)
     - +7.8 ps FF (clock tree); -141.9 ps FF before the global route's hold repair (4,985 buffers)
     - 0 (router)
     - -
     - -
   * - 28 gate-level run with the power-up rule
     - top
     - sign-off gatesim alone, on run 25's final netlist
     - -
     - -
     - -
     - -
     - -
     - -
   * - 29 top clock wires buffered to 60 um
     - top
     - GDS
     - -93.1 ps after the ECO (flow extraction); -147.3 ps at the global route
     - -3,548.3 ps, 172 endpoints (after the ECO)
     - +5.2 ps FF (after the ECO)
     - 0 (router)
     - 0 (detailed route and ECO)
     - -
   * - 30 hard_out_ready at the data inputs
     - top
     - GDS
     - -141.9 ps after the ECO (flow extraction); -143.8 ps before it, -141.4 ps at the global route
     - -18,825.6 ps, 463 endpoints after the ECO; -4,225.3 ps, 194 endpoints before it
     - +8.5 ps FF (after the ECO)
     - 0 (router)
     - 0 (detailed route and ECO)
     - 56,682.7 um2 after synthesis
   * - 31 sign-off of run 30's layout and the partition
     - both
     - partition ``SIGNOFF PASS`` (recorded); top every check but routing in the whole run, stopped by the
       out-of-memory killer, then routing alone
     - -141.9 ps (top sign-off)
     - -18,825.6 ps, 463 endpoints (top sign-off)
     - +8.5 ps FF (top sign-off); -3.9 ps FF flat
     - 0 (router)
     - passed (644 of 3,220 windows)
     - -
