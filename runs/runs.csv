run,level,commit,stage_reached,worst_setup_slack_ps,setup_tns_ps,worst_hold_slack_ps,overflow,drc_markers,cell_area_um2,die_area_um2,verdict
001,rud_partition,0ae5d27,place,32.0,0,,,,6078.1,19852,not run
001,ternion_rud,0ae5d27,place,28.5,0,,,,3083.6,,not run
002,rud_partition,79e58f7,signoff,26.2,0,16.0,0,1,7056,19904,FAIL
003,ternion_rud,c681270,route,52.0,0,17.9,0,0,5747,226153,not run
004,rud_partition,b54c9b9,signoff,35.8,0,14.7,0,0,7114,19957,FAIL
005,ternion_rud,b54c9b9,signoff,59.7,0,17.0,0,0,5747,226153,FAIL
006,ternion_rud,36044a2,signoff (power ir sdc),,,,,,,226153,PARTIAL
007,rud_partition,163b5ab,route,17.2,0,16.9,0,0,,,not run
007,ternion_rud,163b5ab,route,62.9,0,18.1,0,0,,226153,not run
008,rud_partition,163b5ab,signoff,28.4,0,14.6,0,0,7080,19957,OPEN
009,rud_partition,2a11604,eco signoff (equiv rtl slack frozen placement goals drc lvs),24.5,0,11.9,,0,7168.3,19957,PARTIAL (every check run passed)
010,ternion_rud,085efcd,eco signoff (equiv rtl slack frozen goals drc lvs size),41.7,0,17.5,,0,,226153,FAIL (goals unmeasured: bench and die area)
011,rud_partition,5e3a2af,signoff,24.5,0,15.5,0,0,7149.3,19957,PASS
011,ternion_rud,5e3a2af,signoff,41.7,0,17.5,0,0,,226153,FAIL (mutants 25 of 30; ir VSS 2.08%)
012,rud_partition_eco,4f24870,signoff,24.5,0,11.9,0,0,,19957,PASS
013,ternion_rud,453b8a7,signoff,51.8,0,17.1,0,0,,226153,PASS
014,ternion_rud_eco,b71ea59,eco signoff (design bench equiv rtl frozen slack clocks lvs levels goals size),51.8,0,17.1,,,,226153,PARTIAL (levels: partition GDS rebuilt after 012)
015,rud_partition,736c61a,signoff,24.5,0,15.5,0,0,7149.3,19957,PASS
015,ternion_rud,736c61a,signoff,51.8,0,17.1,0,0,5608.0,226153,PASS
015,rud_partition_eco,736c61a,signoff,24.5,0,11.9,0,0,7168.3,19957,PASS
015,ternion_rud_eco,736c61a,signoff,51.8,0,17.1,0,0,5616.4,226153,PASS
016,rud_partition,fac27cd,bench and mutants,,,,,,,,PARTIAL (mutants 29 of 30 and 20 of 20)
016,ternion_rud,fac27cd,bench and mutants,,,,,,,,PARTIAL (mutants 28 of 30 and 14 of 20)
016,rud_partition_eco,fac27cd,bench and mutants,,,,,,,,PARTIAL (mutants 29 of 30 and 20 of 20)
016,ternion_rud_eco,fac27cd,bench and mutants,,,,,,,,PARTIAL (mutants 28 of 30 and 15 of 20)
017,rud_partition_1ghz,2163e0a,signoff,21.2,0,15.6,0,0,7389.0,19957,FAIL (bench fault at 1.000 ns: bench coverage mutants gatesim)
017,ternion_rud_1ghz,2163e0a,signoff (slack electrical clocks sdc),18.7,0,17.1,,,,226153,PARTIAL (electrical: scan enable slew 340 ps against 320)
018,rud_partition_1ghz,c1d1d22,signoff,22.0,0,15.5,0,0,7359.1,19957,OPEN (bench fault at 1.000 ns: bench coverage mutants gatesim)
018,ternion_rud_1ghz,47e308e,signoff,20.1,0,16.7,0,0,5614.7,226153,OPEN (bench fault at 1.000 ns: bench coverage mutants gatesim; levels)
019,rud_partition,a8720db,signoff,24.5,0,15.5,0,0,7149.3,19957,PASS (side by side with 019 ECO and 1 GHz partitions)
019,rud_partition_eco,a8720db,signoff,24.5,0,11.9,0,0,7168.3,19957,PASS
019,rud_partition_1ghz,a8720db,signoff,22.0,0,15.5,0,0,7359.1,19957,OPEN (bench fault at 1.000 ns: bench coverage mutants gatesim)
020,ternion_rud,f0df233,signoff,51.8,0,17.1,0,0,5608.0,226153,PASS (side by side with 020 ECO and 1 GHz tops)
020,ternion_rud_eco,f0df233,signoff,,,,,,,226153,killed for memory in its coverage check (three tops side by side)
020,ternion_rud_1ghz,f0df233,signoff,20.1,0,16.7,0,0,5614.7,226153,OPEN (bench fault at 1.000 ns: bench coverage mutants gatesim; levels)
021,rud_partition,918faf2,signoff,24.5,0,15.5,0,0,7149.3,19957,PASS (clean make signoff; round 1 beside the 1 GHz partition)
021,rud_partition_1ghz,918faf2,signoff,22.0,0,15.5,0,0,7359.1,19957,OPEN (bench fault at 1.000 ns: bench coverage mutants gatesim)
021,rud_partition_eco,918faf2,signoff,24.5,0,11.9,0,0,7168.3,19957,PASS (round 2 beside the base top)
021,ternion_rud,918faf2,signoff,51.8,0,17.1,0,0,5608.0,226153,PASS
021,ternion_rud_1ghz,918faf2,signoff,20.1,0,16.7,0,0,5614.7,226153,OPEN (bench fault at 1.000 ns: bench coverage mutants gatesim; levels)
021,ternion_rud_eco,918faf2,signoff,51.8,0,17.1,0,0,5616.4,226153,PASS (round 3 beside the 1 GHz top)
022,rud_partition,8f30be3,signoff,24.5,0,15.5,0,0,7149.3,19957,PASS (clean make signoff, release 1.1; round 1 beside the 1 GHz partition)
022,rud_partition_1ghz,8f30be3,signoff,22.0,0,15.5,0,0,7359.1,19957,OPEN (bench fault at 1.000 ns: bench coverage mutants gatesim)
022,rud_partition_eco,8f30be3,signoff,24.5,0,11.9,0,0,7168.3,19957,PASS (round 2 beside the base top)
022,ternion_rud,8f30be3,signoff,51.8,0,17.1,0,0,5608.0,226153,PASS
022,ternion_rud_1ghz,8f30be3,signoff,20.1,0,16.7,0,0,5614.7,226153,OPEN (bench fault at 1.000 ns: bench coverage mutants gatesim; levels)
022,ternion_rud_eco,8f30be3,signoff,51.8,0,17.1,0,0,5616.4,226153,PASS (round 3 beside the 1 GHz top)
023,rud_partition,84dcb52,signoff,24.5,0,15.5,0,0,7149.3,19957,PASS (mended bench)
023,rud_partition_1ghz,84dcb52,signoff,22.0,0,15.5,0,0,7359.1,19957,PASS (mended bench; first PASS of the grade)
023,rud_partition_eco,84dcb52,signoff,24.5,0,11.9,0,0,7168.3,19957,PASS (round 2 beside the base top)
023,ternion_rud,84dcb52,signoff,51.8,0,17.1,0,0,5608.0,226153,PASS
023,ternion_rud_1ghz,84dcb52,signoff,20.1,0,16.7,0,0,5614.7,226153,PASS (first PASS of the grade)
023,ternion_rud_eco,84dcb52,signoff,51.8,0,17.1,0,0,5616.4,226153,PASS (round 3 beside the 1 GHz top)
024,rud_partition,569a0cc,signoff,24.5,0,15.5,0,0,7149.3,19957,PASS (clean make signoff, round 1 beside the mends' work)
024,rud_partition_1ghz,569a0cc,signoff,22.0,0,15.5,0,0,7359.1,19957,PASS (round 1)
024,rud_partition_eco,569a0cc,signoff,24.5,0,11.9,0,0,7168.3,19957,PASS (round 2)
024,ternion_rud,569a0cc,signoff,51.8,0,17.1,0,0,5608.0,226153,PASS (round 2)
024,ternion_rud_1ghz,569a0cc,signoff,,,,,,,226153,not run (make signoff stopped at round 3)
024,ternion_rud_eco,569a0cc,signoff,,,,,,,226153,not run (make signoff stopped at round 3)
025,rud_partition,cc6e672,final (flow report),21.5,0,16.4,0,0,,19957,not run (mended RTL; sign-off next)
025,ternion_rud,cc6e672,final (flow report),49.0,0,17.8,0,0,,226153,not run (mended RTL)
025,rud_partition_eco,cc6e672,final (flow report),21.3,0,16.4,0,0,,19957,not run (117 cells added)
025,ternion_rud_eco,cc6e672,final (flow report),49.0,0,17.8,0,0,,226153,not run (59 cells added)
025,rud_partition_1ghz,cc6e672,final (flow report),20.4,0,16.1,0,0,,19957,not run (utilization 48.65% against 45 +/- 3%)
025,ternion_rud_1ghz,cc6e672,final (flow report),10.3,0,18.3,0,0,,226153,not run (mended RTL)
026,rud_partition,cc6e672,signoff,31.8,0,15.8,0,0,7309.4,19957,FAIL (electrical: scan enable slew on 22 pins; record without --record)
026,rud_partition_1ghz,cc6e672,signoff,28.4,0,15.6,0,0,7559.9,19957,FAIL (record without --record; every other check passed)
026,rud_partition,2cae232,electrical slack power,31.5,0,15.8,,,,19957,PARTIAL (scan enable released for repair; 21.005 mW)
026,ternion_rud,cc6e672,signoff (10 checks),57.8,0,14.0,,,,226153,PARTIAL (design equiv rtl crossings electrical slack clocks sdc constrained exceptions passed)
027,rud_partition_1ghz,9ec6148,final (flow report; scratch build with hold margin 10 ps),21.6,0,10.1,0,0,,19957,not signed off (utilization 47.99%)
027,rud_partition_1ghz,9ec6148,final (flow report; scratch build with hold margin 5 ps as in 91f1fff),16.8,0,7.6,0,0,,19957,not signed off (utilization 47.84%; power-only run 23.493 mW)
027,rud_partition,91f1fff,signoff,31.5,0,15.8,0,0,7309.1,19957,PASS (round 1)
027,rud_partition_1ghz,91f1fff,signoff,23.7,0,8.3,0,0,7433.4,19957,PASS (round 1)
027,rud_partition_eco,91f1fff,signoff,31.5,0,15.8,0,0,7328.1,19957,PASS (round 2)
027,ternion_rud,91f1fff,signoff,82.5,0,17.7,0,0,5729.1,226153,PASS (round 2)
027,ternion_rud_1ghz,91f1fff,signoff,-1.9,-3.5,17.7,0,0,5769.8,226153,FAIL (slack: setup at SS on three sig_value input paths)
027,ternion_rud_eco,91f1fff,final (flow report),68.5,0,18.1,0,0,,226153,not signed off (run not started)
028,rud_partition,590f43a,signoff,31.5,0,15.8,0,0,7309.1,19957,PASS (round 1)
028,rud_partition_1ghz,590f43a,signoff,23.7,0,8.3,0,0,7433.4,19957,PASS (round 1)
028,rud_partition_eco,590f43a,signoff,31.5,0,15.8,0,0,7328.1,19957,PASS (round 2)
028,ternion_rud,590f43a,signoff,42.3,0,17.1,0,0,5845.4,226153,PASS (round 2)
028,ternion_rud_1ghz,590f43a,signoff,15.5,0,17.5,0,0,5926.1,226153,PASS (round 3)
028,ternion_rud_eco,590f43a,signoff,42.2,0,17.1,0,0,5853.6,226153,PASS (round 3)
029,rud_partition,e533ef8,signoff,31.5,0,15.8,0,0,7309.1,19957,PASS (round 1)
029,rud_partition_1ghz,e533ef8,signoff,23.7,0,8.3,0,0,7433.4,19957,PASS (round 1)
029,rud_partition_eco,e533ef8,signoff,31.5,0,15.8,0,0,7328.1,19957,PASS (round 2)
029,ternion_rud,e533ef8,signoff,84.4,0,17.6,0,0,5958.6,226153,PASS (round 2)
029,ternion_rud_1ghz,e533ef8,signoff,8.3,0,18.2,0,0,5991.3,226153,PASS (round 3)
029,ternion_rud_eco,e533ef8,signoff,83.8,0,17.6,0,0,5966.9,226153,PASS (round 3)
030,rud_partition,c7dc209,signoff,31.5,0,15.8,0,0,7309.1,19957,PASS (round 1)
030,rud_partition_1ghz,c7dc209,signoff,23.7,0,8.3,0,0,7433.4,19957,PASS (round 1)
030,rud_partition_eco,c7dc209,signoff,31.5,0,15.8,0,0,7328.1,19957,PASS (round 2)
030,ternion_rud,c7dc209,signoff,64.5,0,17.8,0,0,5689.5,226153,PASS (round 2)
030,ternion_rud_1ghz,c7dc209,route,20.3,0,18.5,0,0,,226153,stopped in sign-off (round 3)
030,ternion_rud_eco,c7dc209,route,55.4,0,18.0,0,0,,226153,stopped in sign-off (round 3)
031,rud_partition,5565d53,signoff,31.5,0,15.8,0,0,7309.1,19957,PASS (round 1)
031,rud_partition_1ghz,5565d53,signoff,23.7,0,8.3,0,0,7433.4,19957,PASS (round 1)
031,rud_partition_eco,5565d53,signoff,31.5,0,15.8,0,0,7328.1,19957,PASS (round 2)
031,ternion_rud,5565d53,signoff,64.5,0,17.8,0,0,5689.5,226153,PASS (round 2)
031,ternion_rud_1ghz,5565d53,signoff,22.8,0,18.1,0,0,5775.7,226153,PASS (round 3)
031,ternion_rud_eco,5565d53,signoff,62.7,0,17.8,0,0,5697.7,226153,PASS (round 3)
032,rud_partition,1b307ad,signoff,31.5,0,15.8,0,0,7309.1,19957,PASS (round 1)
032,rud_partition_1ghz,1b307ad,signoff,23.7,0,8.3,0,0,7433.4,19957,PASS (round 1)
032,rud_partition_eco,1b307ad,signoff,31.5,0,15.8,0,0,7328.1,19957,PASS (round 2)
032,ternion_rud,1b307ad,signoff,58.7,0,17.6,0,0,5679.1,226153,PASS (round 2)
032,ternion_rud_1ghz,1b307ad,signoff,18.9,0,17.7,0,0,5850.7,226153,PASS (round 3)
032,ternion_rud_eco,1b307ad,signoff,58.6,0,17.6,0,0,5687.4,226153,PASS (round 3)
