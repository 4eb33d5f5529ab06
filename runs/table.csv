run,date,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01,2026-12-21,work tree before cef3b3b,synthesis,-329.6,-218199.7,,,,14188.0,82548
r02,2026-12-21,0832090,detailed placement,52.7,0.0,17.7,0.099,,15851,86609
r03,2026-12-21,0832090,trial clock tree,36.5,0.0,-249.0,,,15974,87267
r04,2026-12-21,f63cfd2 work tree (CREDIT reset 0x0449),detailed placement,41.1,0.0,17.7,,,15850,86600
r05,2026-12-21,e581760,bench and mutants,,,,,,,
r06,2026-12-21,a1b3b73,detailed placement (CI),39.9,0.0,17.8,,,15786,86298
r07,2026-12-21,0ebccc9,bench and mutants,,,,,,,
