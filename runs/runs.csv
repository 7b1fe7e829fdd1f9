run,date,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area,cells
2026-12-20-trial-synthesis,2026-12-20,c4d5f81,synthesis,0.003,0,n/a,n/a,n/a,260967,24726
2026-12-20-first-placement,2026-12-20,c4d5f81,detailed placement,1.12,0,n/a,n/a,n/a,308299,27471
