run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
001a,scoter_port,placed,-109.5,-38762,-4.9,,,7578,001-port-placement.rst
001b,scoter_port,placed,49.3,0,-4.3,,,7889,001-port-placement.rst
001c,scoter_port,placed,15.7,0,-4.8,,,7957,001-port-placement.rst
002a,scoter_rtr,global route,-68.0,-759,,213002,,62804,002-top-first-groute.rst
002b,scoter_rtr,global route,-926.1,-652000,,597912,,96665,002-top-first-groute.rst
