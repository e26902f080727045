run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,2026-12-20,1b59a62,synth,,,,,,10680.1,51970
002,2026-12-20,1b59a62,place,1.4,0.0,8.2,,,11798.5,53696
003,2026-12-20,e394f4a,place,-8.6,-14.6,9.6,,,11594.6,53071
004,2026-12-20,e394f4a,place,44.4,0.0,8.9,,,11541.3,52956
005,2026-12-20,e8d1e72,cts,32.2,0.0,27.5,,,11723,53775
006,2026-12-20,e8d1e72,grt,15.9,0.0,27.7,0,,11749,54094
007,2026-12-20,95c1995,grt,18.2,0.0,25.2,0,,11819,
008,2026-12-20,e8d1e72,route,19.3,0.0,27.4,0,0,11749,54094
009,2026-12-20,95c1995,signoff,25.3,0.0,,0,0,,
010,2026-12-20,e8d1e72,signoff,22.2,0.0,27.2,0,0,11749,54094
011,2026-12-20,0b58fde,signoff,14.8,0.0,27.1,0,0,11749,54094
012,2026-12-20,f027a45,signoff,14.8,0.0,27.1,0,0,11749,54094
013,2026-12-21,8a2dfcf,route,24.0,0.0,28.7,0,0,11800,
014,2026-12-21,882cd2a,signoff,21.1,0.0,19.8,0,0,11798,54282
015,2026-12-21,5fa7b8b,signoff,28.4,0.0,23.5,0,0,11789,54393
016,2026-12-21,3ce7325,signoff,14.0,0.0,22.9,0,0,11789,54393
017,2026-12-21,b280028,signoff,26.0,0.0,21.5,0,0,11782,54860
018,2026-12-21,fc6de29,signoff,13.9,0.0,21.4,0,0,11782,54860
019,2026-12-21,b9ea6a6,signoff,13.9,0.0,21.4,0,0,11782,54860
020,2026-12-21,4e4987d,place,-15.7,-125.8,8.5,,,11719.0,53967
021,2026-12-21,58c4f92,signoff,14.1,0.0,9.3,0,0,11979.4,55881
022,2026-12-22,35b7f97,signoff,14.1,0.0,9.3,0,0,11979.4,55881
023,2026-12-22,1f00355,place,-28.0,-44.3,10.7,,,11442,51985
024,2026-12-22,a49a8cf,signoff,11.9,0.0,9.4,1,0,11728,54250
025,2026-12-22,a8cb628,signoff,11.9,0.0,9.4,1,0,11728,54250
026,2026-12-23,778dff6,signoff,12.8,0.0,9.3,2,0,11738,54356
