run,record,cells,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-01,place-01-first-full-size,67732,placement,-23.2,-45.8,-7.3,not run,not run,14918
place-02a,place-02-lq-ram-position,66746,placement,-23.7,-45.5,-7.4,22779,not run,14851
place-02b,place-02-lq-ram-position,66746,placement,-22.6,-97.8,-7.4,12078,not run,14839
place-02c,place-02-lq-ram-position,66746,placement,-13.4,-24.0,-7.4,15509,not run,14895
place-03,place-03-placed-timing,66733,placement,-26.0,-42.2,-7.4,10460,not run,14858
place-04,place-04-reset-path,66800,placement,32.0,0.0,-7.4,12888,not run,14885
