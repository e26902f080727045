run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,2026-12-20,1b59a62,synth,,,,,,10680.1,51970
002,2026-12-20,1b59a62,place,1.4,0.0,8.2,,,11798.5,53696
003,2026-12-20,e394f4a,place,-8.6,-14.6,9.6,,,11594.6,53071
004,2026-12-20,e394f4a,place,44.4,0.0,8.9,,,11541.3,52956
