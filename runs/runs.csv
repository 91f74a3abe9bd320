run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
place-1,9ba177f,detailed placement,-0.07,-0.21,,,,,first full-size placement; slow corner after setup repair
