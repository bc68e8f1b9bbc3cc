run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
P1,0ae5d27,rud_partition,placement,0.0,0.0,,,,6078.1,ideal clocks; worst +32.0 ps in rotator B multiply; 42062 cells after synthesis
P1,0ae5d27,ternion_rud,placement,0.0,0.0,,,,3083.6,ideal clocks; -119.0 ps before repair in the CORDIC; worst +28.5 ps after; 20428 own cells after synthesis
