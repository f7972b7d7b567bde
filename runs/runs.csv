run,stage,cells,area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,record
abc_area,place,48543,1932780,60,-0.635,-1.469,-0.656,1689,,first_placement.rst
abc_speed,place,34256,1918531,59,-0.200,-0.616,-0.668,0,,first_placement.rst
base,place,31520,1852585,59,-0.193,-0.335,-0.645,227,,first_placement.rst
base,grt (stopped),31520,,,-0.058,-0.2,0.100,12412,,first_placement.rst
