# Written by scripts/power_sources.py from the floorplan DEF. Rerun it after an
# outline change (make power-sources); the floorplan check compares the two.
[power]
sources.VDD = [
    ["TopMetal1", 91.44, 86.12],
    ["TopMetal1", 91.44, 236.12],
    ["TopMetal1", 91.44, 386.12],
    ["TopMetal1", 91.44, 536.12],
    ["TopMetal1", 91.44, 686.12],
    ["TopMetal1", 91.44, 836.12],
    ["TopMetal1", 91.44, 986.12],
    ["TopMetal1", 91.44, 1136.12],
    ["TopMetal1", 192.24, 86.12],
    ["TopMetal1", 192.24, 236.12],
    ["TopMetal1", 192.24, 386.12],
    ["TopMetal1", 192.24, 536.12],
    ["TopMetal1", 192.24, 686.12],
    ["TopMetal1", 192.24, 836.12],
    ["TopMetal1", 192.24, 986.12],
    ["TopMetal1", 192.24, 1136.12],
    ["TopMetal1", 293.04, 86.12],
    ["TopMetal1", 293.04, 236.12],
    ["TopMetal1", 293.04, 386.12],
    ["TopMetal1", 293.04, 536.12],
    ["TopMetal1", 293.04, 686.12],
    ["TopMetal1", 293.04, 836.12],
    ["TopMetal1", 293.04, 986.12],
    ["TopMetal1", 293.04, 1136.12],
    ["TopMetal1", 393.84, 86.12],
    ["TopMetal1", 393.84, 236.12],
    ["TopMetal1", 393.84, 386.12],
    ["TopMetal1", 393.84, 536.12],
    ["TopMetal1", 393.84, 686.12],
    ["TopMetal1", 393.84, 836.12],
    ["TopMetal1", 393.84, 986.12],
    ["TopMetal1", 393.84, 1136.12],
    ["TopMetal1", 494.64, 86.12],
    ["TopMetal1", 494.64, 236.12],
    ["TopMetal1", 494.64, 386.12],
    ["TopMetal1", 494.64, 536.12],
    ["TopMetal1", 494.64, 686.12],
    ["TopMetal1", 494.64, 836.12],
    ["TopMetal1", 494.64, 986.12],
    ["TopMetal1", 494.64, 1136.12],
    ["TopMetal1", 595.44, 86.12],
    ["TopMetal1", 595.44, 236.12],
    ["TopMetal1", 595.44, 386.12],
    ["TopMetal1", 595.44, 536.12],
    ["TopMetal1", 595.44, 686.12],
    ["TopMetal1", 595.44, 836.12],
    ["TopMetal1", 595.44, 986.12],
    ["TopMetal1", 595.44, 1136.12],
    ["TopMetal1", 696.24, 86.12],
    ["TopMetal1", 696.24, 236.12],
    ["TopMetal1", 696.24, 386.12],
    ["TopMetal1", 696.24, 536.12],
    ["TopMetal1", 696.24, 686.12],
    ["TopMetal1", 696.24, 836.12],
    ["TopMetal1", 696.24, 986.12],
    ["TopMetal1", 696.24, 1136.12],
    ["TopMetal1", 797.04, 86.12],
    ["TopMetal1", 797.04, 236.12],
    ["TopMetal1", 797.04, 386.12],
    ["TopMetal1", 797.04, 536.12],
    ["TopMetal1", 797.04, 686.12],
    ["TopMetal1", 797.04, 836.12],
    ["TopMetal1", 797.04, 986.12],
    ["TopMetal1", 797.04, 1136.12],
    ["TopMetal1", 897.84, 86.12],
    ["TopMetal1", 897.84, 236.12],
    ["TopMetal1", 897.84, 386.12],
    ["TopMetal1", 897.84, 536.12],
    ["TopMetal1", 897.84, 686.12],
    ["TopMetal1", 897.84, 836.12],
    ["TopMetal1", 897.84, 986.12],
    ["TopMetal1", 897.84, 1136.12],
    ["TopMetal1", 998.64, 86.12],
    ["TopMetal1", 998.64, 236.12],
    ["TopMetal1", 998.64, 386.12],
    ["TopMetal1", 998.64, 536.12],
    ["TopMetal1", 998.64, 686.12],
    ["TopMetal1", 998.64, 836.12],
    ["TopMetal1", 998.64, 986.12],
    ["TopMetal1", 998.64, 1136.12],
    ["TopMetal1", 1099.44, 86.12],
    ["TopMetal1", 1099.44, 236.12],
    ["TopMetal1", 1099.44, 386.12],
    ["TopMetal1", 1099.44, 536.12],
    ["TopMetal1", 1099.44, 686.12],
    ["TopMetal1", 1099.44, 836.12],
    ["TopMetal1", 1099.44, 986.12],
    ["TopMetal1", 1099.44, 1136.12],
    ["TopMetal1", 1200.24, 86.12],
    ["TopMetal1", 1200.24, 236.12],
    ["TopMetal1", 1200.24, 386.12],
    ["TopMetal1", 1200.24, 536.12],
    ["TopMetal1", 1200.24, 686.12],
    ["TopMetal1", 1200.24, 836.12],
    ["TopMetal1", 1200.24, 986.12],
    ["TopMetal1", 1200.24, 1136.12],
    ["TopMetal1", 1301.04, 86.12],
    ["TopMetal1", 1301.04, 236.12],
    ["TopMetal1", 1301.04, 386.12],
    ["TopMetal1", 1301.04, 536.12],
    ["TopMetal1", 1301.04, 686.12],
    ["TopMetal1", 1301.04, 836.12],
    ["TopMetal1", 1301.04, 986.12],
    ["TopMetal1", 1301.04, 1136.12],
    ["TopMetal1", 1401.84, 86.12],
    ["TopMetal1", 1401.84, 236.12],
    ["TopMetal1", 1401.84, 386.12],
    ["TopMetal1", 1401.84, 536.12],
    ["TopMetal1", 1401.84, 686.12],
    ["TopMetal1", 1401.84, 836.12],
    ["TopMetal1", 1401.84, 986.12],
    ["TopMetal1", 1401.84, 1136.12],
    ["TopMetal1", 1502.64, 86.12],
    ["TopMetal1", 1502.64, 236.12],
    ["TopMetal1", 1502.64, 386.12],
    ["TopMetal1", 1502.64, 536.12],
    ["TopMetal1", 1502.64, 686.12],
    ["TopMetal1", 1502.64, 836.12],
    ["TopMetal1", 1502.64, 986.12],
    ["TopMetal1", 1502.64, 1136.12],
    ["TopMetal1", 1603.44, 86.12],
    ["TopMetal1", 1603.44, 236.12],
    ["TopMetal1", 1603.44, 386.12],
    ["TopMetal1", 1603.44, 536.12],
    ["TopMetal1", 1603.44, 686.12],
    ["TopMetal1", 1603.44, 836.12],
    ["TopMetal1", 1603.44, 986.12],
    ["TopMetal1", 1603.44, 1136.12],
    ["TopMetal1", 1704.24, 86.12],
    ["TopMetal1", 1704.24, 236.12],
    ["TopMetal1", 1704.24, 386.12],
    ["TopMetal1", 1704.24, 536.12],
    ["TopMetal1", 1704.24, 686.12],
    ["TopMetal1", 1704.24, 836.12],
    ["TopMetal1", 1704.24, 986.12],
    ["TopMetal1", 1704.24, 1136.12],
    ["TopMetal1", 1805.04, 86.12],
    ["TopMetal1", 1805.04, 236.12],
    ["TopMetal1", 1805.04, 386.12],
    ["TopMetal1", 1805.04, 536.12],
    ["TopMetal1", 1805.04, 686.12],
    ["TopMetal1", 1805.04, 836.12],
    ["TopMetal1", 1805.04, 986.12],
    ["TopMetal1", 1805.04, 1136.12],
    ["TopMetal1", 1905.84, 86.12],
    ["TopMetal1", 1905.84, 236.12],
    ["TopMetal1", 1905.84, 386.12],
    ["TopMetal1", 1905.84, 536.12],
    ["TopMetal1", 1905.84, 686.12],
    ["TopMetal1", 1905.84, 836.12],
    ["TopMetal1", 1905.84, 986.12],
    ["TopMetal1", 1905.84, 1136.12],
    ["TopMetal1", 2006.64, 86.12],
    ["TopMetal1", 2006.64, 236.12],
    ["TopMetal1", 2006.64, 386.12],
    ["TopMetal1", 2006.64, 536.12],
    ["TopMetal1", 2006.64, 686.12],
    ["TopMetal1", 2006.64, 836.12],
    ["TopMetal1", 2006.64, 986.12],
    ["TopMetal1", 2006.64, 1136.12],
]
sources.VSS = [
    ["TopMetal1", 41.04, 85.71],
    ["TopMetal1", 41.04, 235.71],
    ["TopMetal1", 41.04, 385.71],
    ["TopMetal1", 41.04, 535.71],
    ["TopMetal1", 41.04, 685.71],
    ["TopMetal1", 41.04, 835.71],
    ["TopMetal1", 41.04, 985.71],
    ["TopMetal1", 41.04, 1135.71],
    ["TopMetal1", 141.84, 85.71],
    ["TopMetal1", 141.84, 235.71],
    ["TopMetal1", 141.84, 385.71],
    ["TopMetal1", 141.84, 535.71],
    ["TopMetal1", 141.84, 685.71],
    ["TopMetal1", 141.84, 835.71],
    ["TopMetal1", 141.84, 985.71],
    ["TopMetal1", 141.84, 1135.71],
    ["TopMetal1", 242.64, 85.71],
    ["TopMetal1", 242.64, 235.71],
    ["TopMetal1", 242.64, 385.71],
    ["TopMetal1", 242.64, 535.71],
    ["TopMetal1", 242.64, 685.71],
    ["TopMetal1", 242.64, 835.71],
    ["TopMetal1", 242.64, 985.71],
    ["TopMetal1", 242.64, 1135.71],
    ["TopMetal1", 343.44, 85.71],
    ["TopMetal1", 343.44, 235.71],
    ["TopMetal1", 343.44, 385.71],
    ["TopMetal1", 343.44, 535.71],
    ["TopMetal1", 343.44, 685.71],
    ["TopMetal1", 343.44, 835.71],
    ["TopMetal1", 343.44, 985.71],
    ["TopMetal1", 343.44, 1135.71],
    ["TopMetal1", 444.24, 85.71],
    ["TopMetal1", 444.24, 235.71],
    ["TopMetal1", 444.24, 385.71],
    ["TopMetal1", 444.24, 535.71],
    ["TopMetal1", 444.24, 685.71],
    ["TopMetal1", 444.24, 835.71],
    ["TopMetal1", 444.24, 985.71],
    ["TopMetal1", 444.24, 1135.71],
    ["TopMetal1", 545.04, 85.71],
    ["TopMetal1", 545.04, 235.71],
    ["TopMetal1", 545.04, 385.71],
    ["TopMetal1", 545.04, 535.71],
    ["TopMetal1", 545.04, 685.71],
    ["TopMetal1", 545.04, 835.71],
    ["TopMetal1", 545.04, 985.71],
    ["TopMetal1", 545.04, 1135.71],
    ["TopMetal1", 645.84, 85.71],
    ["TopMetal1", 645.84, 235.71],
    ["TopMetal1", 645.84, 385.71],
    ["TopMetal1", 645.84, 535.71],
    ["TopMetal1", 645.84, 685.71],
    ["TopMetal1", 645.84, 835.71],
    ["TopMetal1", 645.84, 985.71],
    ["TopMetal1", 645.84, 1135.71],
    ["TopMetal1", 746.64, 85.71],
    ["TopMetal1", 746.64, 235.71],
    ["TopMetal1", 746.64, 385.71],
    ["TopMetal1", 746.64, 535.71],
    ["TopMetal1", 746.64, 685.71],
    ["TopMetal1", 746.64, 835.71],
    ["TopMetal1", 746.64, 985.71],
    ["TopMetal1", 746.64, 1135.71],
    ["TopMetal1", 847.44, 85.71],
    ["TopMetal1", 847.44, 235.71],
    ["TopMetal1", 847.44, 385.71],
    ["TopMetal1", 847.44, 535.71],
    ["TopMetal1", 847.44, 685.71],
    ["TopMetal1", 847.44, 835.71],
    ["TopMetal1", 847.44, 985.71],
    ["TopMetal1", 847.44, 1135.71],
    ["TopMetal1", 948.24, 85.71],
    ["TopMetal1", 948.24, 235.71],
    ["TopMetal1", 948.24, 385.71],
    ["TopMetal1", 948.24, 535.71],
    ["TopMetal1", 948.24, 685.71],
    ["TopMetal1", 948.24, 835.71],
    ["TopMetal1", 948.24, 985.71],
    ["TopMetal1", 948.24, 1135.71],
    ["TopMetal1", 1049.04, 85.71],
    ["TopMetal1", 1049.04, 235.71],
    ["TopMetal1", 1049.04, 385.71],
    ["TopMetal1", 1049.04, 535.71],
    ["TopMetal1", 1049.04, 685.71],
    ["TopMetal1", 1049.04, 835.71],
    ["TopMetal1", 1049.04, 985.71],
    ["TopMetal1", 1049.04, 1135.71],
    ["TopMetal1", 1149.84, 85.71],
    ["TopMetal1", 1149.84, 235.71],
    ["TopMetal1", 1149.84, 385.71],
    ["TopMetal1", 1149.84, 535.71],
    ["TopMetal1", 1149.84, 685.71],
    ["TopMetal1", 1149.84, 835.71],
    ["TopMetal1", 1149.84, 985.71],
    ["TopMetal1", 1149.84, 1135.71],
    ["TopMetal1", 1250.64, 85.71],
    ["TopMetal1", 1250.64, 235.71],
    ["TopMetal1", 1250.64, 385.71],
    ["TopMetal1", 1250.64, 535.71],
    ["TopMetal1", 1250.64, 685.71],
    ["TopMetal1", 1250.64, 835.71],
    ["TopMetal1", 1250.64, 985.71],
    ["TopMetal1", 1250.64, 1135.71],
    ["TopMetal1", 1351.44, 85.71],
    ["TopMetal1", 1351.44, 235.71],
    ["TopMetal1", 1351.44, 385.71],
    ["TopMetal1", 1351.44, 535.71],
    ["TopMetal1", 1351.44, 685.71],
    ["TopMetal1", 1351.44, 835.71],
    ["TopMetal1", 1351.44, 985.71],
    ["TopMetal1", 1351.44, 1135.71],
    ["TopMetal1", 1452.24, 85.71],
    ["TopMetal1", 1452.24, 235.71],
    ["TopMetal1", 1452.24, 385.71],
    ["TopMetal1", 1452.24, 535.71],
    ["TopMetal1", 1452.24, 685.71],
    ["TopMetal1", 1452.24, 835.71],
    ["TopMetal1", 1452.24, 985.71],
    ["TopMetal1", 1452.24, 1135.71],
    ["TopMetal1", 1553.04, 85.71],
    ["TopMetal1", 1553.04, 235.71],
    ["TopMetal1", 1553.04, 385.71],
    ["TopMetal1", 1553.04, 535.71],
    ["TopMetal1", 1553.04, 685.71],
    ["TopMetal1", 1553.04, 835.71],
    ["TopMetal1", 1553.04, 985.71],
    ["TopMetal1", 1553.04, 1135.71],
    ["TopMetal1", 1653.84, 85.71],
    ["TopMetal1", 1653.84, 235.71],
    ["TopMetal1", 1653.84, 385.71],
    ["TopMetal1", 1653.84, 535.71],
    ["TopMetal1", 1653.84, 685.71],
    ["TopMetal1", 1653.84, 835.71],
    ["TopMetal1", 1653.84, 985.71],
    ["TopMetal1", 1653.84, 1135.71],
    ["TopMetal1", 1754.64, 85.71],
    ["TopMetal1", 1754.64, 235.71],
    ["TopMetal1", 1754.64, 385.71],
    ["TopMetal1", 1754.64, 535.71],
    ["TopMetal1", 1754.64, 685.71],
    ["TopMetal1", 1754.64, 835.71],
    ["TopMetal1", 1754.64, 985.71],
    ["TopMetal1", 1754.64, 1135.71],
    ["TopMetal1", 1855.44, 85.71],
    ["TopMetal1", 1855.44, 235.71],
    ["TopMetal1", 1855.44, 385.71],
    ["TopMetal1", 1855.44, 535.71],
    ["TopMetal1", 1855.44, 685.71],
    ["TopMetal1", 1855.44, 835.71],
    ["TopMetal1", 1855.44, 985.71],
    ["TopMetal1", 1855.44, 1135.71],
    ["TopMetal1", 1956.24, 85.71],
    ["TopMetal1", 1956.24, 235.71],
    ["TopMetal1", 1956.24, 385.71],
    ["TopMetal1", 1956.24, 535.71],
    ["TopMetal1", 1956.24, 685.71],
    ["TopMetal1", 1956.24, 835.71],
    ["TopMetal1", 1956.24, 985.71],
    ["TopMetal1", 1956.24, 1135.71],
]
