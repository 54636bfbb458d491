# Written by scripts/power_sources.py from the floorplan DEF. Rerun it after an
# outline change (make power-sources); the floorplan check compares the two.
[power]
sources.VDD = [
    ["TopMetal1", 85.68, 86.12],
    ["TopMetal1", 85.68, 236.12],
    ["TopMetal1", 85.68, 386.12],
    ["TopMetal1", 85.68, 536.12],
    ["TopMetal1", 85.68, 686.12],
    ["TopMetal1", 85.68, 836.12],
    ["TopMetal1", 85.68, 986.12],
    ["TopMetal1", 85.68, 1136.12],
    ["TopMetal1", 186.48, 86.12],
    ["TopMetal1", 186.48, 236.12],
    ["TopMetal1", 186.48, 386.12],
    ["TopMetal1", 186.48, 536.12],
    ["TopMetal1", 186.48, 686.12],
    ["TopMetal1", 186.48, 836.12],
    ["TopMetal1", 186.48, 986.12],
    ["TopMetal1", 186.48, 1136.12],
    ["TopMetal1", 287.28, 86.12],
    ["TopMetal1", 287.28, 236.12],
    ["TopMetal1", 287.28, 386.12],
    ["TopMetal1", 287.28, 536.12],
    ["TopMetal1", 287.28, 686.12],
    ["TopMetal1", 287.28, 836.12],
    ["TopMetal1", 287.28, 986.12],
    ["TopMetal1", 287.28, 1136.12],
    ["TopMetal1", 388.08, 86.12],
    ["TopMetal1", 388.08, 236.12],
    ["TopMetal1", 388.08, 386.12],
    ["TopMetal1", 388.08, 536.12],
    ["TopMetal1", 388.08, 686.12],
    ["TopMetal1", 388.08, 836.12],
    ["TopMetal1", 388.08, 986.12],
    ["TopMetal1", 388.08, 1136.12],
    ["TopMetal1", 488.88, 86.12],
    ["TopMetal1", 488.88, 236.12],
    ["TopMetal1", 488.88, 386.12],
    ["TopMetal1", 488.88, 536.12],
    ["TopMetal1", 488.88, 686.12],
    ["TopMetal1", 488.88, 836.12],
    ["TopMetal1", 488.88, 986.12],
    ["TopMetal1", 488.88, 1136.12],
    ["TopMetal1", 589.68, 86.12],
    ["TopMetal1", 589.68, 236.12],
    ["TopMetal1", 589.68, 386.12],
    ["TopMetal1", 589.68, 536.12],
    ["TopMetal1", 589.68, 686.12],
    ["TopMetal1", 589.68, 836.12],
    ["TopMetal1", 589.68, 986.12],
    ["TopMetal1", 589.68, 1136.12],
    ["TopMetal1", 690.48, 86.12],
    ["TopMetal1", 690.48, 236.12],
    ["TopMetal1", 690.48, 386.12],
    ["TopMetal1", 690.48, 536.12],
    ["TopMetal1", 690.48, 686.12],
    ["TopMetal1", 690.48, 836.12],
    ["TopMetal1", 690.48, 986.12],
    ["TopMetal1", 690.48, 1136.12],
    ["TopMetal1", 791.28, 86.12],
    ["TopMetal1", 791.28, 236.12],
    ["TopMetal1", 791.28, 386.12],
    ["TopMetal1", 791.28, 536.12],
    ["TopMetal1", 791.28, 686.12],
    ["TopMetal1", 791.28, 836.12],
    ["TopMetal1", 791.28, 986.12],
    ["TopMetal1", 791.28, 1136.12],
    ["TopMetal1", 892.08, 86.12],
    ["TopMetal1", 892.08, 236.12],
    ["TopMetal1", 892.08, 386.12],
    ["TopMetal1", 892.08, 536.12],
    ["TopMetal1", 892.08, 686.12],
    ["TopMetal1", 892.08, 836.12],
    ["TopMetal1", 892.08, 986.12],
    ["TopMetal1", 892.08, 1136.12],
    ["TopMetal1", 992.88, 86.12],
    ["TopMetal1", 992.88, 236.12],
    ["TopMetal1", 992.88, 386.12],
    ["TopMetal1", 992.88, 536.12],
    ["TopMetal1", 992.88, 686.12],
    ["TopMetal1", 992.88, 836.12],
    ["TopMetal1", 992.88, 986.12],
    ["TopMetal1", 992.88, 1136.12],
    ["TopMetal1", 1093.68, 86.12],
    ["TopMetal1", 1093.68, 236.12],
    ["TopMetal1", 1093.68, 386.12],
    ["TopMetal1", 1093.68, 536.12],
    ["TopMetal1", 1093.68, 686.12],
    ["TopMetal1", 1093.68, 836.12],
    ["TopMetal1", 1093.68, 986.12],
    ["TopMetal1", 1093.68, 1136.12],
    ["TopMetal1", 1194.48, 86.12],
    ["TopMetal1", 1194.48, 236.12],
    ["TopMetal1", 1194.48, 386.12],
    ["TopMetal1", 1194.48, 536.12],
    ["TopMetal1", 1194.48, 686.12],
    ["TopMetal1", 1194.48, 836.12],
    ["TopMetal1", 1194.48, 986.12],
    ["TopMetal1", 1194.48, 1136.12],
    ["TopMetal1", 1295.28, 86.12],
    ["TopMetal1", 1295.28, 236.12],
    ["TopMetal1", 1295.28, 386.12],
    ["TopMetal1", 1295.28, 536.12],
    ["TopMetal1", 1295.28, 686.12],
    ["TopMetal1", 1295.28, 836.12],
    ["TopMetal1", 1295.28, 986.12],
    ["TopMetal1", 1295.28, 1136.12],
    ["TopMetal1", 1396.08, 86.12],
    ["TopMetal1", 1396.08, 236.12],
    ["TopMetal1", 1396.08, 386.12],
    ["TopMetal1", 1396.08, 536.12],
    ["TopMetal1", 1396.08, 686.12],
    ["TopMetal1", 1396.08, 836.12],
    ["TopMetal1", 1396.08, 986.12],
    ["TopMetal1", 1396.08, 1136.12],
    ["TopMetal1", 1496.88, 86.12],
    ["TopMetal1", 1496.88, 236.12],
    ["TopMetal1", 1496.88, 386.12],
    ["TopMetal1", 1496.88, 536.12],
    ["TopMetal1", 1496.88, 686.12],
    ["TopMetal1", 1496.88, 836.12],
    ["TopMetal1", 1496.88, 986.12],
    ["TopMetal1", 1496.88, 1136.12],
    ["TopMetal1", 1597.68, 86.12],
    ["TopMetal1", 1597.68, 236.12],
    ["TopMetal1", 1597.68, 386.12],
    ["TopMetal1", 1597.68, 536.12],
    ["TopMetal1", 1597.68, 686.12],
    ["TopMetal1", 1597.68, 836.12],
    ["TopMetal1", 1597.68, 986.12],
    ["TopMetal1", 1597.68, 1136.12],
    ["TopMetal1", 1698.48, 86.12],
    ["TopMetal1", 1698.48, 236.12],
    ["TopMetal1", 1698.48, 386.12],
    ["TopMetal1", 1698.48, 536.12],
    ["TopMetal1", 1698.48, 686.12],
    ["TopMetal1", 1698.48, 836.12],
    ["TopMetal1", 1698.48, 986.12],
    ["TopMetal1", 1698.48, 1136.12],
    ["TopMetal1", 1799.28, 86.12],
    ["TopMetal1", 1799.28, 236.12],
    ["TopMetal1", 1799.28, 386.12],
    ["TopMetal1", 1799.28, 536.12],
    ["TopMetal1", 1799.28, 686.12],
    ["TopMetal1", 1799.28, 836.12],
    ["TopMetal1", 1799.28, 986.12],
    ["TopMetal1", 1799.28, 1136.12],
    ["TopMetal1", 1900.08, 86.12],
    ["TopMetal1", 1900.08, 236.12],
    ["TopMetal1", 1900.08, 386.12],
    ["TopMetal1", 1900.08, 536.12],
    ["TopMetal1", 1900.08, 686.12],
    ["TopMetal1", 1900.08, 836.12],
    ["TopMetal1", 1900.08, 986.12],
    ["TopMetal1", 1900.08, 1136.12],
    ["TopMetal1", 2000.88, 86.12],
    ["TopMetal1", 2000.88, 236.12],
    ["TopMetal1", 2000.88, 386.12],
    ["TopMetal1", 2000.88, 536.12],
    ["TopMetal1", 2000.88, 686.12],
    ["TopMetal1", 2000.88, 836.12],
    ["TopMetal1", 2000.88, 986.12],
    ["TopMetal1", 2000.88, 1136.12],
]
sources.VSS = [
    ["TopMetal1", 35.28, 85.71],
    ["TopMetal1", 35.28, 235.71],
    ["TopMetal1", 35.28, 385.71],
    ["TopMetal1", 35.28, 535.71],
    ["TopMetal1", 35.28, 685.71],
    ["TopMetal1", 35.28, 835.71],
    ["TopMetal1", 35.28, 985.71],
    ["TopMetal1", 35.28, 1135.71],
    ["TopMetal1", 136.08, 85.71],
    ["TopMetal1", 136.08, 235.71],
    ["TopMetal1", 136.08, 385.71],
    ["TopMetal1", 136.08, 535.71],
    ["TopMetal1", 136.08, 685.71],
    ["TopMetal1", 136.08, 835.71],
    ["TopMetal1", 136.08, 985.71],
    ["TopMetal1", 136.08, 1135.71],
    ["TopMetal1", 236.88, 85.71],
    ["TopMetal1", 236.88, 235.71],
    ["TopMetal1", 236.88, 385.71],
    ["TopMetal1", 236.88, 535.71],
    ["TopMetal1", 236.88, 685.71],
    ["TopMetal1", 236.88, 835.71],
    ["TopMetal1", 236.88, 985.71],
    ["TopMetal1", 236.88, 1135.71],
    ["TopMetal1", 337.68, 85.71],
    ["TopMetal1", 337.68, 235.71],
    ["TopMetal1", 337.68, 385.71],
    ["TopMetal1", 337.68, 535.71],
    ["TopMetal1", 337.68, 685.71],
    ["TopMetal1", 337.68, 835.71],
    ["TopMetal1", 337.68, 985.71],
    ["TopMetal1", 337.68, 1135.71],
    ["TopMetal1", 438.48, 85.71],
    ["TopMetal1", 438.48, 235.71],
    ["TopMetal1", 438.48, 385.71],
    ["TopMetal1", 438.48, 535.71],
    ["TopMetal1", 438.48, 685.71],
    ["TopMetal1", 438.48, 835.71],
    ["TopMetal1", 438.48, 985.71],
    ["TopMetal1", 438.48, 1135.71],
    ["TopMetal1", 539.28, 85.71],
    ["TopMetal1", 539.28, 235.71],
    ["TopMetal1", 539.28, 385.71],
    ["TopMetal1", 539.28, 535.71],
    ["TopMetal1", 539.28, 685.71],
    ["TopMetal1", 539.28, 835.71],
    ["TopMetal1", 539.28, 985.71],
    ["TopMetal1", 539.28, 1135.71],
    ["TopMetal1", 640.08, 85.71],
    ["TopMetal1", 640.08, 235.71],
    ["TopMetal1", 640.08, 385.71],
    ["TopMetal1", 640.08, 535.71],
    ["TopMetal1", 640.08, 685.71],
    ["TopMetal1", 640.08, 835.71],
    ["TopMetal1", 640.08, 985.71],
    ["TopMetal1", 640.08, 1135.71],
    ["TopMetal1", 740.88, 85.71],
    ["TopMetal1", 740.88, 235.71],
    ["TopMetal1", 740.88, 385.71],
    ["TopMetal1", 740.88, 535.71],
    ["TopMetal1", 740.88, 685.71],
    ["TopMetal1", 740.88, 835.71],
    ["TopMetal1", 740.88, 985.71],
    ["TopMetal1", 740.88, 1135.71],
    ["TopMetal1", 841.68, 85.71],
    ["TopMetal1", 841.68, 235.71],
    ["TopMetal1", 841.68, 385.71],
    ["TopMetal1", 841.68, 535.71],
    ["TopMetal1", 841.68, 685.71],
    ["TopMetal1", 841.68, 835.71],
    ["TopMetal1", 841.68, 985.71],
    ["TopMetal1", 841.68, 1135.71],
    ["TopMetal1", 942.48, 85.71],
    ["TopMetal1", 942.48, 235.71],
    ["TopMetal1", 942.48, 385.71],
    ["TopMetal1", 942.48, 535.71],
    ["TopMetal1", 942.48, 685.71],
    ["TopMetal1", 942.48, 835.71],
    ["TopMetal1", 942.48, 985.71],
    ["TopMetal1", 942.48, 1135.71],
    ["TopMetal1", 1043.28, 85.71],
    ["TopMetal1", 1043.28, 235.71],
    ["TopMetal1", 1043.28, 385.71],
    ["TopMetal1", 1043.28, 535.71],
    ["TopMetal1", 1043.28, 685.71],
    ["TopMetal1", 1043.28, 835.71],
    ["TopMetal1", 1043.28, 985.71],
    ["TopMetal1", 1043.28, 1135.71],
    ["TopMetal1", 1144.08, 85.71],
    ["TopMetal1", 1144.08, 235.71],
    ["TopMetal1", 1144.08, 385.71],
    ["TopMetal1", 1144.08, 535.71],
    ["TopMetal1", 1144.08, 685.71],
    ["TopMetal1", 1144.08, 835.71],
    ["TopMetal1", 1144.08, 985.71],
    ["TopMetal1", 1144.08, 1135.71],
    ["TopMetal1", 1244.88, 85.71],
    ["TopMetal1", 1244.88, 235.71],
    ["TopMetal1", 1244.88, 385.71],
    ["TopMetal1", 1244.88, 535.71],
    ["TopMetal1", 1244.88, 685.71],
    ["TopMetal1", 1244.88, 835.71],
    ["TopMetal1", 1244.88, 985.71],
    ["TopMetal1", 1244.88, 1135.71],
    ["TopMetal1", 1345.68, 85.71],
    ["TopMetal1", 1345.68, 235.71],
    ["TopMetal1", 1345.68, 385.71],
    ["TopMetal1", 1345.68, 535.71],
    ["TopMetal1", 1345.68, 685.71],
    ["TopMetal1", 1345.68, 835.71],
    ["TopMetal1", 1345.68, 985.71],
    ["TopMetal1", 1345.68, 1135.71],
    ["TopMetal1", 1446.48, 85.71],
    ["TopMetal1", 1446.48, 235.71],
    ["TopMetal1", 1446.48, 385.71],
    ["TopMetal1", 1446.48, 535.71],
    ["TopMetal1", 1446.48, 685.71],
    ["TopMetal1", 1446.48, 835.71],
    ["TopMetal1", 1446.48, 985.71],
    ["TopMetal1", 1446.48, 1135.71],
    ["TopMetal1", 1547.28, 85.71],
    ["TopMetal1", 1547.28, 235.71],
    ["TopMetal1", 1547.28, 385.71],
    ["TopMetal1", 1547.28, 535.71],
    ["TopMetal1", 1547.28, 685.71],
    ["TopMetal1", 1547.28, 835.71],
    ["TopMetal1", 1547.28, 985.71],
    ["TopMetal1", 1547.28, 1135.71],
    ["TopMetal1", 1648.08, 85.71],
    ["TopMetal1", 1648.08, 235.71],
    ["TopMetal1", 1648.08, 385.71],
    ["TopMetal1", 1648.08, 535.71],
    ["TopMetal1", 1648.08, 685.71],
    ["TopMetal1", 1648.08, 835.71],
    ["TopMetal1", 1648.08, 985.71],
    ["TopMetal1", 1648.08, 1135.71],
    ["TopMetal1", 1748.88, 85.71],
    ["TopMetal1", 1748.88, 235.71],
    ["TopMetal1", 1748.88, 385.71],
    ["TopMetal1", 1748.88, 535.71],
    ["TopMetal1", 1748.88, 685.71],
    ["TopMetal1", 1748.88, 835.71],
    ["TopMetal1", 1748.88, 985.71],
    ["TopMetal1", 1748.88, 1135.71],
    ["TopMetal1", 1849.68, 85.71],
    ["TopMetal1", 1849.68, 235.71],
    ["TopMetal1", 1849.68, 385.71],
    ["TopMetal1", 1849.68, 535.71],
    ["TopMetal1", 1849.68, 685.71],
    ["TopMetal1", 1849.68, 835.71],
    ["TopMetal1", 1849.68, 985.71],
    ["TopMetal1", 1849.68, 1135.71],
    ["TopMetal1", 1950.48, 85.71],
    ["TopMetal1", 1950.48, 235.71],
    ["TopMetal1", 1950.48, 385.71],
    ["TopMetal1", 1950.48, 535.71],
    ["TopMetal1", 1950.48, 685.71],
    ["TopMetal1", 1950.48, 835.71],
    ["TopMetal1", 1950.48, 985.71],
    ["TopMetal1", 1950.48, 1135.71],
]
