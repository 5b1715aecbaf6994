Runs
====

Every layout run of both levels is listed here with the last stage it reached.
All runs use the slow corner (SS, 0.63 V, 100 C) with LVT and RVT cells, the
833 ps clock, 25 ps of setup uncertainty and 5% derates, an ideal clock
before the tree, scan flops swapped in after the floorplan and clock gates
from synthesis. Slack is in ps, TNS in ns, area in um2 of standard cells
without taps, and utilization counts cells and macros over the core (the
top's counts the four slices as macros). Global-route overflow is in tracks,
from the estimate at the end of detailed placement (runs 14 on). From run 25
the levels go through the clock tree and routing: slack is then the router's
estimate after detailed routing, with the hold repaired at SS and, from run
30, at FF as well; DRC is the router's count of markers. "not read" marks a
figure that the run's log did not keep. The RTL changed between most runs.
A record (``.rst`` beside this page) explains each run that decided
something. ``signoff.csv`` holds the main figures of each level's last whole
sign-off run; the sign-off command writes it when run with ``--record``, and
its rows are never edited by hand (record 43 says which run gave each level's).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
     - Util. %
     - Note
   * - 1
     - tmr_slice
     - detailed placement
     - -353.5
     - -716.3
     - +17.8
     - not run
     - not run
     - 109,418
     - 15,871
     - 66.5
     - first full-size placement, 64 tenants (record 01)
   * - 2
     - tmr_slice
     - detailed placement
     - -420.7
     - -1,246.3
     - +18.2
     - not run
     - not run
     - 113,944
     - 16,158
     - 64.3
     - core now counts scan flops
   * - 3
     - tmr_top
     - detailed placement
     - -142.0
     - -0.8
     - +18.1
     - not run
     - not run
     - 30,792
     - 5,993
     - 90.3
     - slices by their placed views; merge path
   * - 4
     - tmr_slice
     - detailed placement
     - -435.1
     - -1,041.8
     - +26.4
     - not run
     - not run
     - 113,043
     - 16,219
     - 63.8
     - core 230.5 x 209.5 um
   * - 5
     - tmr_top
     - detailed placement
     - +6.0
     - 0
     - +19.7
     - not run
     - not run
     - 30,723
     - 5,985
     - 90.4
     - die 477.6 x 477.6 um
   * - 7
     - tmr_slice
     - detailed placement
     - -280.7
     - -323.1
     - +26.3
     - not run
     - not run
     - 112,966
     - 16,145
     - 63.9
     - scheduler tree leads
   * - 8
     - tmr_top
     - detailed placement
     - -284.3
     - -2.0
     - +21.5
     - not run
     - not run
     - 30,802
     - 6,000
     - 90.3
     - reset pin in the slice view (record 08)
   * - 9
     - tmr_slice
     - detailed placement
     - -132.5
     - -134.7
     - +18.0
     - not run
     - not run
     - 113,784
     - 16,190
     - 64.1
     - pool and leaf inputs registered
   * - 12
     - tmr_slice
     - clock tree (trial)
     - -147.7
     - -417.0
     - +19.7
     - not run
     - not run
     - 120,591
     - 16,845
     - 64.8
     - insertion 432 to 451 ps, skew 19 ps
   * - 13
     - tmr_top
     - detailed placement
     - -698.9
     - -0.7
     - +26.2
     - not run
     - not run
     - 30,650
     - 5,971
     - 90.4
     - chains stitched; time_clk chain timed from clk (record 13)
   * - 14
     - tmr_slice
     - detailed placement
     - -218.7
     - -169.1
     - +26.3
     - 3
     - not run
     - 147,180
     - 20,615
     - 63.9
     - eight walk engines, 64 tenants
   * - 15
     - tmr_slice
     - detailed placement
     - -90.0
     - -49.5
     - +26.7
     - 3
     - not run
     - 151,350
     - 20,976
     - 64.4
     - 64 tenants
   * - 15
     - tmr_top
     - detailed placement
     - +64.1
     - 0
     - +23.3
     - 1
     - not run
     - 31,005
     - 6,024
     - 90.8
     - scan setup paths cut outside shift
   * - 16
     - tmr_top
     - clock tree (trial)
     - +5.1
     - 0
     - +14.2
     - not run
     - not run
     - 32,023
     - 6,250
     - 90.9
     - clk insertion 430 to 454 ps, skew 23.9 ps
   * - 17
     - tmr_slice
     - detailed placement
     - -65.8
     - -18.4
     - +26.8
     - 6
     - not run
     - 93,971
     - 13,305
     - 63.8
     - 24 tenants a slice (record 17)
   * - 17
     - tmr_top
     - detailed placement
     - +50.1
     - 0
     - +21.2
     - 1
     - not run
     - 30,691
     - 5,995
     - 90.1
     - die 456.4 x 456.6 um
   * - 18
     - tmr_slice
     - detailed placement
     - -105.4
     - -5,988.6
     - +18.2
     - not read
     - not run
     - 89,948
     - 13,010
     - 63.1
     - commit 4a822ad; scheduler resume compare leads
   * - 18
     - tmr_top
     - detailed placement
     - +51.1
     - 0
     - +25.0
     - not read
     - not run
     - 30,858
     - 6,016
     - 90.1
     - commit 4a822ad
   * - 19
     - tmr_slice
     - detailed placement
     - -69.7
     - -3,177.9
     - +26.8
     - not read
     - not run
     - 96,003
     - 13,704
     - 63.4
     - commit b2f41ad; top-pair compare, allocator, walker
   * - 19
     - tmr_top
     - detailed placement
     - +58.4
     - 0
     - +20.2
     - not read
     - not run
     - 30,670
     - 6,008
     - 90.2
     - commit b2f41ad; east slices 12 nm past the core
   * - 20
     - tmr_slice
     - detailed placement
     - -16.2
     - -135.2
     - +26.8
     - not read
     - not run
     - 95,213
     - 13,663
     - 63.2
     - commit 6939276 (record 20)
   * - 20
     - tmr_top
     - detailed placement
     - -133.3
     - -133.3
     - +21.1
     - not read
     - not run
     - 30,727
     - 6,004
     - 90.2
     - commit 6939276; BIST compare path (record 20)
   * - 21
     - tmr_slice
     - detailed placement
     - -61.5
     - -2,458.1
     - +26.7
     - 3
     - not run
     - 94,382
     - 13,666
     - 63.2
     - commit e63ddb1; scheduler top entry's charge (record 20)
   * - 21
     - tmr_top
     - detailed placement
     - +54.2
     - 0
     - +28.4
     - 1
     - not run
     - 30,736
     - 6,002
     - 90.2
     - commit e63ddb1
   * - 22
     - tmr_slice
     - detailed placement
     - -91.2
     - -2,443.5
     - +26.7
     - 1
     - not run
     - 97,658
     - 13,993
     - 63.4
     - commit 72a3ea0; calendar queue count to detach head (record 20)
   * - 22
     - tmr_top
     - detailed placement
     - +67.1
     - 0
     - +22.2
     - 1
     - not run
     - 30,749
     - 6,007
     - 90.2
     - commit 72a3ea0
   * - 23
     - tmr_slice
     - detailed placement
     - -104.4
     - -8,762.9
     - +26.7
     - not read
     - not run
     - 98,110
     - 14,010
     - 63.4
     - detach capture one-hot; scheduler stride-adder path (record 23)
   * - 24
     - tmr_slice
     - detailed placement
     - -30.6
     - -898.0
     - +26.8
     - not read
     - not run
     - 98,563
     - 14,105
     - 63.3
     - stride looked up a level down
   * - 25
     - tmr_slice
     - routing
     - -8.7
     - -27.8
     - +22.4
     - 0
     - 3
     - 102,590
     - 14,537
     - 64.4
     - placed -1.2; first clock tree and routing; M4 at abutted pool macros
   * - 25
     - tmr_top
     - detailed placement
     - +49.1
     - 0
     - +29.4
     - not read
     - not run
     - 30,731
     - 6,004
     - 90.2
     - not run
   * - 26
     - tmr_slice
     - GDS
     - +14.1
     - 0
     - +23.7
     - 0
     - 0
     - 104,902
     - 14,837
     - 65.1
     - macros a halo apart; first GDS and sign-off run (record 26)
   * - 26
     - tmr_top
     - routing
     - +22.1
     - 0
     - +15.5
     - 0
     - not read
     - 34,130
     - 6,378
     - 90.4
     - first top routing
   * - 27
     - tmr_slice
     - detailed placement
     - -53.2
     - -1,678.0
     - +18.2
     - not read
     - not run
     - 98,033
     - 14,018
     - 63.3
     - dead scan tie-offs removed; the same adder path; stopped in the clock tree
   * - 28
     - tmr_slice
     - GDS
     - +9.4
     - 0
     - +22.5
     - 0
     - 0
     - 102,647
     - 14,620
     - 64.6
     - placed +4.0; charge add in the grant stage
   * - 28
     - tmr_top
     - GDS
     - +17.0
     - 0
     - +14.8
     - 0
     - 12
     - 34,272
     - 6,396
     - 90.4
     - markers at the eastern FIFO's pins (record 30)
   * - 29
     - tmr_slice
     - GDS
     - +16.5
     - 0
     - +20.5
     - 0
     - 0
     - 104,500
     - 14,760
     - 64.9
     - placed -35.7; SDC scan cut, clock gates of scan
   * - 29
     - tmr_top
     - GDS
     - +25.4
     - 0
     - +12.4
     - 0
     - not read
     - 33,644
     - 6,391
     - 90.4
     - not run
   * - 30
     - tmr_slice
     - GDS
     - +8.6
     - 0
     - +10.0
     - 0
     - 0
     - 106,897
     - 14,840
     - 65.1
     - placed -34.6; hold at SS and FF; gates open in shift
   * - 30
     - tmr_top
     - routing
     - +3.1
     - 0
     - +7.0
     - 0
     - 262
     - 34,384
     - 6,419
     - 90.4
     - western FIFO's pins; extraction stopped on shorts
   * - 31
     - tmr_top
     - routing
     - +10.2
     - 0
     - +10.3
     - 0
     - 707
     - 34,082
     - 6,425
     - 90.4
     - FIFOs on a 0.144 um grid
   * - 32
     - tmr_top
     - routing
     - +5.2
     - 0
     - +2.5
     - 0
     - 352
     - 34,205
     - 6,419
     - 90.4
     - soft blockage at the FIFO pins
   * - 33
     - tmr_top
     - GDS
     - +1.4
     - 0
     - +10.1
     - 0
     - 0
     - 34,804
     - 6,460
     - 90.4
     - FIFOs face east; flat run: reset -93.7 (record 30)
   * - 34
     - tmr_slice
     - GDS
     - +11.4
     - 0
     - +10.2
     - 0
     - 0
     - 106,709
     - 14,865
     - 65.1
     - placed +12.6; reset bound split
   * - 34
     - tmr_top
     - GDS
     - +4.7
     - 0
     - +10.0
     - 0
     - 0
     - 34,576
     - 6,441
     - 90.4
     - flat func SS +14.2 / +25.7
   * - 35
     - tmr_slice
     - GDS
     - +9.2
     - 0
     - +20.0
     - 0
     - 0
     - 107,798
     - 14,940
     - 65.3
     - placed -14.0; BIST background a cycle early, hold margin 20 ps
   * - 35
     - tmr_top
     - GDS
     - +2.9
     - 0
     - +10.0
     - 0
     - 0
     - 34,563
     - 6,440
     - 90.4
     - flat bist SS -122.5 (BIST engine next state)
   * - 36
     - tmr_slice
     - GDS
     - +4.3
     - 0
     - +20.0
     - 0
     - 0
     - 108,486
     - 15,033
     - 65.4
     - placed -10.1; BIST port registered in the wrappers; flat bist SS -87.6 (engine last-read flag)
   * - 36
     - tmr_top
     - GDS
     - +4.5
     - 0
     - +10.3
     - 0
     - 0
     - 34,034
     - 6,414
     - 90.4
     - 
   * - 37
     - tmr_slice
     - GDS, sign-off
     - +5.6
     - 0
     - +20.0
     - 0
     - 0
     - 110,120
     - 15,204
     - 65.7
     - placed +4.9; BIST paths repaired with the functional ones; whole sign-off run (record 36)
   * - 37
     - tmr_top
     - routing
     - +7.2
     - 0
     - +7.1
     - 0
     - 34
     - 34,565
     - 6,451
     - 90.4
     - BIST paths repaired at the top too: markers at the FIFO pins
   * - 38
     - tmr_top
     - GDS, sign-off
     - +23.0
     - 0
     - +10.3
     - 0
     - 0
     - 34,758
     - 6,477
     - 90.4
     - BIST paths repaired for slew only; whole sign-off run (record 36)
   * - 39
     - tmr_slice
     - GDS
     - +9.4
     - 0
     - +20.0
     - 2
     - 0
     - 108,084
     - 15,047
     - 65.4
     - memory clocks on own buffers, scan enable repaired at every stage, 5 ps setup margin (record 39)
   * - 40
     - tmr_top
     - GDS
     - +2.1
     - 0
     - +10.1
     - 15
     - 0
     - 34,429
     - 6,445
     - 90.4
     - BIST paths repaired at routing, reset ports buffered, M8/M9 pairs every 10 um (record 39)
   * - 41
     - tmr_slice
     - GDS, sign-off
     - +9.4
     - 0
     - +20.0
     - 2
     - 0
     - 108,084
     - 15,047
     - 65.4
     - make signoff from a clean checkout; same netlist and DEF as run 39 (record 41)
   * - 42
     - tmr_top
     - GDS, sign-off
     - +2.1
     - 0
     - +10.1
     - 15
     - 0
     - 34,429
     - 6,445
     - 90.4
     - make signoff from a clean checkout; same netlist and DEF as run 40 (record 41)
   * - 43
     - tmr_top
     - GDS, sign-off
     - +13.7
     - 0
     - +10.4
     - 15
     - 0
     - 34,022
     - 6,417
     - 90.4
     - own trunk and H to the slices, band tap balanced to the slices' insertion delay; whole sign-off run (record 43)
   * - 44
     - tmr_top
     - GDS, sign-off
     - +2.7
     - 0
     - +10.2
     - 15
     - 0
     - 34,118
     - 6,434
     - 90.4
     - trunk, root and band tap fixed before the tree is built; whole sign-off runs beside the slice's on run 41's DEF and after it, the second failing IR with the slices' current (record 43)
   * - 45
     - tmr_slice
     - GDS
     - +6.9
     - 0
     - +20.0
     - not read
     - 0
     - 109,334
     - 15,137
     - 65.6
     - clock tree cells at most 60 um apart, a BUFx12f at each memory; worst tree pin 57.0 ps at SS (record 45)
   * - 46
     - tmr_top
     - GDS
     - -36.8
     - -0.53
     - +2.4
     - not read
     - 0
     - 38,474
     - 6,685
     - 90.5
     - M7 every 2.56 um, pins buffered at time_clk and tck, hold repaired with 20 ps (record 45)
   * - 47
     - tmr_top
     - GDS
     - +9.7
     - 0
     - +1.2
     - not read
     - 0
     - 38,528
     - 6,697
     - 90.5
     - as 46, hold repair keeps 15 ps of setup (record 45)
   * - 48
     - tmr_top
     - GDS
     - -28.1
     - -0.05
     - +3.8
     - not read
     - 0
     - 38,436
     - 6,677
     - 90.5
     - two M8/M9 straps of each net every 10 um (record 45)
   * - 49
     - tmr_top
     - GDS
     - -36.0
     - -0.63
     - +3.3
     - not read
     - 0
     - 39,025
     - 6,708
     - 90.4
     - hold 20 ps inside, 10 ps on the ports' paths (record 45)
   * - 50
     - tmr_top
     - detailed route
     - +3.5
     - 0
     - +8.6
     - not read
     - 35
     - 33,841
     - 6,415
     - 90.4
     - hold 10 ps; markers at the west FIFO's pins stopped extraction (record 45)
   * - 51
     - tmr_top
     - GDS
     - +11.6
     - 0
     - +10.1
     - not read
     - 0
     - 33,848
     - 6,414
     - 90.4
     - M7 every 2.56 um over the slices only (record 45)
   * - 52
     - tmr_top
     - GDS
     - +16.3
     - 0
     - +10.4
     - not read
     - 0
     - 34,240
     - 6,440
     - 90.4
     - band tree cells at most 60 um apart (record 45)
   * - 53
     - tmr_top
     - detailed route
     - +2.5
     - 0
     - +10.7
     - not read
     - 33
     - 34,264
     - 6,436
     - 90.4
     - leaf sinks within 30 um; markers at the west FIFO's pins (record 45)
   * - 54
     - tmr_top
     - detailed route
     - +13.3
     - 0
     - +1.5
     - not read
     - 798
     - 34,839
     - 6,474
     - 90.4
     - FIFOs shifted onto the M5 tracks (record 45)
   * - 55
     - tmr_top
     - GDS
     - +6.8
     - 0
     - +10.7
     - not read
     - 0
     - 34,281
     - 6,440
     - 90.4
     - M5 kept off the FIFOs' pin strips (record 45)
   * - 56
     - tmr_top
     - GDS
     - +0.8
     - 0
     - +4.1
     - not read
     - 0
     - 35,694
     - 6,475
     - 90.4
     - at most 10 sinks a leaf in the band (record 45)
   * - 57
     - tmr_top
     - GDS
     - +12.2
     - 0
     - +10.4
     - not read
     - 0
     - 34,161
     - 6,432
     - 90.4
     - band spans 60 um, M5 kept off the pin strips; the layout that the release run rebuilt (record 45)
   * - 58
     - tmr_slice
     - detailed route
     - -43.0
     - -21.84
     - +20.0
     - not read
     - 0
     - 118,618
     - 16,120
     - 67.8
     - walker change for the 6-cycle target, placed at -65.6 ps; taken back out (record 45)
   * - 59
     - tmr_slice
     - detailed route
     - -2.6
     - -0.02
     - +20.0
     - not read
     - 0
     - 115,212
     - 15,861
     - 67.2
     - walker change with its detach picks rebuilt from registered flags, placed at +7.7 ps; not taken (record 45)
   * - 60
     - tmr_slice
     - GDS, sign-off
     - +6.9
     - 0
     - +20.0
     - not read
     - 0
     - 109,334
     - 15,137
     - 65.6
     - make signoff from a clean clone of 75310bf, layout as run 45: SIGNOFF OPEN, mutants alone (record 60)
   * - 60
     - tmr_top
     - GDS, sign-off
     - +12.2
     - 0
     - +10.4
     - not read
     - 0
     - 34,161
     - 6,432
     - 90.4
     - make signoff from a clean clone of 75310bf, layout as run 57: SIGNOFF FAIL on three hold buffers' slew; IR 1.33% passes (record 60)
   * - 61
     - tmr_top
     - routed ECO, sign-off slack
     - +20.4
     - 0
     - +14.1
     - not read
     - 0
     - 38,713
     - 6,698
     - 90.5
     - routed ECO on run 57's database: the three slow hold buffers upsized, two band clock buffers upsized, hold padded to 19 ps where setup keeps 20; seven trials (record 61)
   * - 62
     - tmr_slice
     - GDS, sign-off
     - +6.9
     - 0
     - +20.0
     - not read
     - 0
     - 109,334
     - 15,137
     - 65.6
     - make signoff from a clean clone of 608d73a, layout as run 45: SIGNOFF PASS (record 62)
   * - 62
     - tmr_top
     - GDS, sign-off
     - +20.4
     - 0
     - +14.1
     - not read
     - 0
     - 38,713
     - 6,698
     - 90.5
     - make signoff from a clean clone of 608d73a with the routed ECO, the top's whole run again at 862cbdc after a bench run count fix (record 62)
   * - 63
     - tmr_slice
     - RTL and bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - third walker change, widening the window at each list end: next head read 9 cycles across a grant's end; not taken, not laid out (record 63)
   * - 64
     - tmr_slice
     - GDS
     - +5.6
     - 0
     - +20.0
     - not read
     - 0
     - 113,280
     - 15,687
     - 66.8
     - walker's table of tenants' last times (RTL ``18826b0``): placed at +21.5 ps; the ECO changed nothing; flat timing then read 72.4 ps of clock slew at a memory clock buffer at SS (record 64)
   * - 64
     - tmr_top
     - GDS
     - +18.2
     - 0
     - +20.6
     - not read
     - 0
     - 40,428
     - 6,815
     - 90.6
     - the top over run 64's slice, the ECO padding hold to 21 ps where setup keeps 10 (record 64)
   * - 65
     - tmr_slice
     - GDS, sign-off
     - +7.7
     - 0
     - +17.5
     - not read
     - 0
     - 113,528
     - 15,702
     - 66.8
     - make signoff from a clean clone of 034701d: the ECO upsizes six leaf clock drivers to at most 58.8 ps at SS and pads hold to 20 ps where setup keeps 10; SIGNOFF PASS (record 65)
   * - 65
     - tmr_top
     - GDS, sign-off
     - +11.1
     - 0
     - +18.2
     - not read
     - 0
     - 40,079
     - 6,783
     - 90.6
     - make signoff from a clean clone of 034701d, the top's stage run again by hand after the disk filled: SIGNOFF PASS, setup +16.4 ps, hold +16.2 ps at FF (record 65)
   * - 66
     - tmr_slice
     - GDS
     - +3.9
     - 0
     - +20.0
     - not read
     - 0
     - 112,299
     - 15,684
     - 66.8
     - one stride a grant (c4d708b): placed -8.2 ps on the walker's take path, tree two levels deeper; the ECO's clock driver split took a 68.3 ps tree pin of the first build to 57.5 ps (record 66)
   * - 66
     - tmr_top
     - GDS
     - +11.9
     - 0
     - +2.6
     - not read
     - 0
     - 41,393
     - 6,873
     - 90.6
     - the top over run 66's slice, five delay buffers ahead of the band's tap; sign-off slack +18.3 / +1.9 ps at FF (record 66)
   * - 67
     - tmr_slice
     - GDS, sign-off
     - +3.9
     - 0
     - +20.0
     - not read
     - 0
     - 112,299
     - 15,684
     - 66.8
     - make signoff from a clean clone of a470204: SIGNOFF PASS, setup +10.9 ps, hold +15.8 ps at FF; the release run on run 65's layouts fails on mutants alone (record 67)
   * - 67
     - tmr_top
     - GDS, sign-off
     - +11.9
     - 0
     - +2.6
     - not read
     - 0
     - 41,393
     - 6,873
     - 90.6
     - make signoff from a clean clone of a470204, with no stop: SIGNOFF PASS, setup +18.3 ps, hold +1.9 ps at FF (record 67)
   * - 68
     - tmr_slice
     - GDS, sign-off
     - +4.5
     - 0
     - +18.8
     - not read
     - 0
     - 117,831
     - 16,187
     - 67.9
     - make signoff from a clean clone of 7f7ebeb with one due timer per tenant at over 0.5 a cycle: SIGNOFF FAIL on mutants alone (76.7%), setup +11.8 ps, hold +16.9 ps at FF (record 68)
   * - 68
     - tmr_top
     - GDS, sign-off
     - +16.0
     - 0
     - +20.5
     - not read
     - 0
     - 40,327
     - 6,841
     - 90.6
     - make signoff from a clean clone of 7f7ebeb: setup +20.1 ps, hold +16.5 ps at FF, IR 1.29% / 1.34%; the whole run failed crossings (the TAP's asynchronous clear, mended in b80a014), mutants (76.7%) and levels, and its DRC, coverage and levels checks had not ended at the time of record 68
   * - 69
     - tmr_slice
     - GDS, sign-off
     - +7.1
     - 0
     - +20.0
     - not read
     - 0
     - 125,161
     - 16,901
     - 69.5
     - make final from a clean clone of 7f44f2f with the busy rule; sign-off whole run at c0f508a: setup +14.6 ps, hold +12.4 ps at FF, IR 0.344%, 89.25 mW; failed clocks, sdc, constrained and exceptions on a time-out of the func audit at SS, mutants open (70%) (record 69)
   * - 69
     - tmr_top
     - GDS, sign-off
     - +2.4
     - 0
     - +18.0
     - not read
     - 0
     - 40,284
     - 6,812
     - 90.6
     - make final from a clean clone of 7f44f2f over run 69's slice; sign-off whole run at fd4a652: setup +4.7 ps, hold +15.2 ps at FF, IR 1.35% (0.788% with the slices' current spread), 390.65 mW; failed levels (the slice's report), mutants open (73.3%) (record 69)
