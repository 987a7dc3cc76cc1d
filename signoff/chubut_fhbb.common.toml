[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/chubut_fhbb.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/chubut_fhbb.scan_shift.sdc"]

# The chip's TopMetal2 straps run east to west every 150 um and join every
# TopMetal1 strap of the block where they cross it, so each TopMetal1 strap
# is fed every 150 um from 75 um above the core's south edge.
[power]
sources.VDD = [
  ["TopMetal1", 71.56, 97.68], ["TopMetal1", 71.56, 247.68], ["TopMetal1", 71.56, 397.68], ["TopMetal1", 71.56, 547.68], ["TopMetal1", 71.56, 697.68], ["TopMetal1", 71.56, 847.68], ["TopMetal1", 71.56, 997.68], ["TopMetal1", 71.56, 1147.68], ["TopMetal1", 71.56, 1297.68],
  ["TopMetal1", 147.16, 97.68], ["TopMetal1", 147.16, 247.68], ["TopMetal1", 147.16, 397.68], ["TopMetal1", 147.16, 547.68], ["TopMetal1", 147.16, 697.68], ["TopMetal1", 147.16, 847.68], ["TopMetal1", 147.16, 997.68], ["TopMetal1", 147.16, 1147.68], ["TopMetal1", 147.16, 1297.68],
  ["TopMetal1", 222.76, 97.68], ["TopMetal1", 222.76, 247.68], ["TopMetal1", 222.76, 397.68], ["TopMetal1", 222.76, 547.68], ["TopMetal1", 222.76, 697.68], ["TopMetal1", 222.76, 847.68], ["TopMetal1", 222.76, 997.68], ["TopMetal1", 222.76, 1147.68], ["TopMetal1", 222.76, 1297.68],
  ["TopMetal1", 298.36, 97.68], ["TopMetal1", 298.36, 247.68], ["TopMetal1", 298.36, 397.68], ["TopMetal1", 298.36, 547.68], ["TopMetal1", 298.36, 697.68], ["TopMetal1", 298.36, 847.68], ["TopMetal1", 298.36, 997.68], ["TopMetal1", 298.36, 1147.68], ["TopMetal1", 298.36, 1297.68],
  ["TopMetal1", 373.96, 97.68], ["TopMetal1", 373.96, 247.68], ["TopMetal1", 373.96, 397.68], ["TopMetal1", 373.96, 547.68], ["TopMetal1", 373.96, 697.68], ["TopMetal1", 373.96, 847.68], ["TopMetal1", 373.96, 997.68], ["TopMetal1", 373.96, 1147.68], ["TopMetal1", 373.96, 1297.68],
  ["TopMetal1", 449.56, 97.68], ["TopMetal1", 449.56, 247.68], ["TopMetal1", 449.56, 397.68], ["TopMetal1", 449.56, 547.68], ["TopMetal1", 449.56, 697.68], ["TopMetal1", 449.56, 847.68], ["TopMetal1", 449.56, 997.68], ["TopMetal1", 449.56, 1147.68], ["TopMetal1", 449.56, 1297.68],
  ["TopMetal1", 525.16, 97.68], ["TopMetal1", 525.16, 247.68], ["TopMetal1", 525.16, 397.68], ["TopMetal1", 525.16, 547.68], ["TopMetal1", 525.16, 697.68], ["TopMetal1", 525.16, 847.68], ["TopMetal1", 525.16, 997.68], ["TopMetal1", 525.16, 1147.68], ["TopMetal1", 525.16, 1297.68],
  ["TopMetal1", 600.76, 97.68], ["TopMetal1", 600.76, 247.68], ["TopMetal1", 600.76, 397.68], ["TopMetal1", 600.76, 547.68], ["TopMetal1", 600.76, 697.68], ["TopMetal1", 600.76, 847.68], ["TopMetal1", 600.76, 997.68], ["TopMetal1", 600.76, 1147.68], ["TopMetal1", 600.76, 1297.68],
  ["TopMetal1", 676.36, 97.68], ["TopMetal1", 676.36, 247.68], ["TopMetal1", 676.36, 397.68], ["TopMetal1", 676.36, 547.68], ["TopMetal1", 676.36, 697.68], ["TopMetal1", 676.36, 847.68], ["TopMetal1", 676.36, 997.68], ["TopMetal1", 676.36, 1147.68], ["TopMetal1", 676.36, 1297.68],
  ["TopMetal1", 751.96, 97.68], ["TopMetal1", 751.96, 247.68], ["TopMetal1", 751.96, 397.68], ["TopMetal1", 751.96, 547.68], ["TopMetal1", 751.96, 697.68], ["TopMetal1", 751.96, 847.68], ["TopMetal1", 751.96, 997.68], ["TopMetal1", 751.96, 1147.68], ["TopMetal1", 751.96, 1297.68],
  ["TopMetal1", 827.56, 97.68], ["TopMetal1", 827.56, 247.68], ["TopMetal1", 827.56, 397.68], ["TopMetal1", 827.56, 547.68], ["TopMetal1", 827.56, 697.68], ["TopMetal1", 827.56, 847.68], ["TopMetal1", 827.56, 997.68], ["TopMetal1", 827.56, 1147.68], ["TopMetal1", 827.56, 1297.68],
  ["TopMetal1", 903.16, 97.68], ["TopMetal1", 903.16, 247.68], ["TopMetal1", 903.16, 397.68], ["TopMetal1", 903.16, 547.68], ["TopMetal1", 903.16, 697.68], ["TopMetal1", 903.16, 847.68], ["TopMetal1", 903.16, 997.68], ["TopMetal1", 903.16, 1147.68], ["TopMetal1", 903.16, 1297.68],
  ["TopMetal1", 978.76, 97.68], ["TopMetal1", 978.76, 247.68], ["TopMetal1", 978.76, 397.68], ["TopMetal1", 978.76, 547.68], ["TopMetal1", 978.76, 697.68], ["TopMetal1", 978.76, 847.68], ["TopMetal1", 978.76, 997.68], ["TopMetal1", 978.76, 1147.68], ["TopMetal1", 978.76, 1297.68],
  ["TopMetal1", 1054.36, 97.68], ["TopMetal1", 1054.36, 247.68], ["TopMetal1", 1054.36, 397.68], ["TopMetal1", 1054.36, 547.68], ["TopMetal1", 1054.36, 697.68], ["TopMetal1", 1054.36, 847.68], ["TopMetal1", 1054.36, 997.68], ["TopMetal1", 1054.36, 1147.68], ["TopMetal1", 1054.36, 1297.68],
  ["TopMetal1", 1129.96, 97.68], ["TopMetal1", 1129.96, 247.68], ["TopMetal1", 1129.96, 397.68], ["TopMetal1", 1129.96, 547.68], ["TopMetal1", 1129.96, 697.68], ["TopMetal1", 1129.96, 847.68], ["TopMetal1", 1129.96, 997.68], ["TopMetal1", 1129.96, 1147.68], ["TopMetal1", 1129.96, 1297.68],
  ["TopMetal1", 1205.56, 97.68], ["TopMetal1", 1205.56, 247.68], ["TopMetal1", 1205.56, 397.68], ["TopMetal1", 1205.56, 547.68], ["TopMetal1", 1205.56, 697.68], ["TopMetal1", 1205.56, 847.68], ["TopMetal1", 1205.56, 997.68], ["TopMetal1", 1205.56, 1147.68], ["TopMetal1", 1205.56, 1297.68],
  ["TopMetal1", 1281.16, 97.68], ["TopMetal1", 1281.16, 247.68], ["TopMetal1", 1281.16, 397.68], ["TopMetal1", 1281.16, 547.68], ["TopMetal1", 1281.16, 697.68], ["TopMetal1", 1281.16, 847.68], ["TopMetal1", 1281.16, 997.68], ["TopMetal1", 1281.16, 1147.68], ["TopMetal1", 1281.16, 1297.68],
  ["TopMetal1", 1356.76, 97.68], ["TopMetal1", 1356.76, 247.68], ["TopMetal1", 1356.76, 397.68], ["TopMetal1", 1356.76, 547.68], ["TopMetal1", 1356.76, 697.68], ["TopMetal1", 1356.76, 847.68], ["TopMetal1", 1356.76, 997.68], ["TopMetal1", 1356.76, 1147.68], ["TopMetal1", 1356.76, 1297.68],
  ["TopMetal1", 1432.36, 97.68], ["TopMetal1", 1432.36, 247.68], ["TopMetal1", 1432.36, 397.68], ["TopMetal1", 1432.36, 547.68], ["TopMetal1", 1432.36, 697.68], ["TopMetal1", 1432.36, 847.68], ["TopMetal1", 1432.36, 997.68], ["TopMetal1", 1432.36, 1147.68], ["TopMetal1", 1432.36, 1297.68],
  ["TopMetal1", 1507.96, 97.68], ["TopMetal1", 1507.96, 247.68], ["TopMetal1", 1507.96, 397.68], ["TopMetal1", 1507.96, 547.68], ["TopMetal1", 1507.96, 697.68], ["TopMetal1", 1507.96, 847.68], ["TopMetal1", 1507.96, 997.68], ["TopMetal1", 1507.96, 1147.68], ["TopMetal1", 1507.96, 1297.68],
  ["TopMetal1", 1583.56, 97.68], ["TopMetal1", 1583.56, 247.68], ["TopMetal1", 1583.56, 397.68], ["TopMetal1", 1583.56, 547.68], ["TopMetal1", 1583.56, 697.68], ["TopMetal1", 1583.56, 847.68], ["TopMetal1", 1583.56, 997.68], ["TopMetal1", 1583.56, 1147.68], ["TopMetal1", 1583.56, 1297.68],
  ["TopMetal1", 1659.16, 97.68], ["TopMetal1", 1659.16, 247.68], ["TopMetal1", 1659.16, 397.68], ["TopMetal1", 1659.16, 547.68], ["TopMetal1", 1659.16, 697.68], ["TopMetal1", 1659.16, 847.68], ["TopMetal1", 1659.16, 997.68], ["TopMetal1", 1659.16, 1147.68], ["TopMetal1", 1659.16, 1297.68],
  ["TopMetal1", 1734.76, 97.68], ["TopMetal1", 1734.76, 247.68], ["TopMetal1", 1734.76, 397.68], ["TopMetal1", 1734.76, 547.68], ["TopMetal1", 1734.76, 697.68], ["TopMetal1", 1734.76, 847.68], ["TopMetal1", 1734.76, 997.68], ["TopMetal1", 1734.76, 1147.68], ["TopMetal1", 1734.76, 1297.68],
  ["TopMetal1", 1810.36, 97.68], ["TopMetal1", 1810.36, 247.68], ["TopMetal1", 1810.36, 397.68], ["TopMetal1", 1810.36, 547.68], ["TopMetal1", 1810.36, 697.68], ["TopMetal1", 1810.36, 847.68], ["TopMetal1", 1810.36, 997.68], ["TopMetal1", 1810.36, 1147.68], ["TopMetal1", 1810.36, 1297.68],
  ["TopMetal1", 1885.96, 97.68], ["TopMetal1", 1885.96, 247.68], ["TopMetal1", 1885.96, 397.68], ["TopMetal1", 1885.96, 547.68], ["TopMetal1", 1885.96, 697.68], ["TopMetal1", 1885.96, 847.68], ["TopMetal1", 1885.96, 997.68], ["TopMetal1", 1885.96, 1147.68], ["TopMetal1", 1885.96, 1297.68],
  ["TopMetal1", 1961.56, 97.68], ["TopMetal1", 1961.56, 247.68], ["TopMetal1", 1961.56, 397.68], ["TopMetal1", 1961.56, 547.68], ["TopMetal1", 1961.56, 697.68], ["TopMetal1", 1961.56, 847.68], ["TopMetal1", 1961.56, 997.68], ["TopMetal1", 1961.56, 1147.68], ["TopMetal1", 1961.56, 1297.68],
  ["TopMetal1", 2037.16, 97.68], ["TopMetal1", 2037.16, 247.68], ["TopMetal1", 2037.16, 397.68], ["TopMetal1", 2037.16, 547.68], ["TopMetal1", 2037.16, 697.68], ["TopMetal1", 2037.16, 847.68], ["TopMetal1", 2037.16, 997.68], ["TopMetal1", 2037.16, 1147.68], ["TopMetal1", 2037.16, 1297.68],
  ["TopMetal1", 2112.76, 97.68], ["TopMetal1", 2112.76, 247.68], ["TopMetal1", 2112.76, 397.68], ["TopMetal1", 2112.76, 547.68], ["TopMetal1", 2112.76, 697.68], ["TopMetal1", 2112.76, 847.68], ["TopMetal1", 2112.76, 997.68], ["TopMetal1", 2112.76, 1147.68], ["TopMetal1", 2112.76, 1297.68],
]
sources.VSS = [
  ["TopMetal1", 33.76, 97.68], ["TopMetal1", 33.76, 247.68], ["TopMetal1", 33.76, 397.68], ["TopMetal1", 33.76, 547.68], ["TopMetal1", 33.76, 697.68], ["TopMetal1", 33.76, 847.68], ["TopMetal1", 33.76, 997.68], ["TopMetal1", 33.76, 1147.68], ["TopMetal1", 33.76, 1297.68],
  ["TopMetal1", 109.36, 97.68], ["TopMetal1", 109.36, 247.68], ["TopMetal1", 109.36, 397.68], ["TopMetal1", 109.36, 547.68], ["TopMetal1", 109.36, 697.68], ["TopMetal1", 109.36, 847.68], ["TopMetal1", 109.36, 997.68], ["TopMetal1", 109.36, 1147.68], ["TopMetal1", 109.36, 1297.68],
  ["TopMetal1", 184.96, 97.68], ["TopMetal1", 184.96, 247.68], ["TopMetal1", 184.96, 397.68], ["TopMetal1", 184.96, 547.68], ["TopMetal1", 184.96, 697.68], ["TopMetal1", 184.96, 847.68], ["TopMetal1", 184.96, 997.68], ["TopMetal1", 184.96, 1147.68], ["TopMetal1", 184.96, 1297.68],
  ["TopMetal1", 260.56, 97.68], ["TopMetal1", 260.56, 247.68], ["TopMetal1", 260.56, 397.68], ["TopMetal1", 260.56, 547.68], ["TopMetal1", 260.56, 697.68], ["TopMetal1", 260.56, 847.68], ["TopMetal1", 260.56, 997.68], ["TopMetal1", 260.56, 1147.68], ["TopMetal1", 260.56, 1297.68],
  ["TopMetal1", 336.16, 97.68], ["TopMetal1", 336.16, 247.68], ["TopMetal1", 336.16, 397.68], ["TopMetal1", 336.16, 547.68], ["TopMetal1", 336.16, 697.68], ["TopMetal1", 336.16, 847.68], ["TopMetal1", 336.16, 997.68], ["TopMetal1", 336.16, 1147.68], ["TopMetal1", 336.16, 1297.68],
  ["TopMetal1", 411.76, 97.68], ["TopMetal1", 411.76, 247.68], ["TopMetal1", 411.76, 397.68], ["TopMetal1", 411.76, 547.68], ["TopMetal1", 411.76, 697.68], ["TopMetal1", 411.76, 847.68], ["TopMetal1", 411.76, 997.68], ["TopMetal1", 411.76, 1147.68], ["TopMetal1", 411.76, 1297.68],
  ["TopMetal1", 487.36, 97.68], ["TopMetal1", 487.36, 247.68], ["TopMetal1", 487.36, 397.68], ["TopMetal1", 487.36, 547.68], ["TopMetal1", 487.36, 697.68], ["TopMetal1", 487.36, 847.68], ["TopMetal1", 487.36, 997.68], ["TopMetal1", 487.36, 1147.68], ["TopMetal1", 487.36, 1297.68],
  ["TopMetal1", 562.96, 97.68], ["TopMetal1", 562.96, 247.68], ["TopMetal1", 562.96, 397.68], ["TopMetal1", 562.96, 547.68], ["TopMetal1", 562.96, 697.68], ["TopMetal1", 562.96, 847.68], ["TopMetal1", 562.96, 997.68], ["TopMetal1", 562.96, 1147.68], ["TopMetal1", 562.96, 1297.68],
  ["TopMetal1", 638.56, 97.68], ["TopMetal1", 638.56, 247.68], ["TopMetal1", 638.56, 397.68], ["TopMetal1", 638.56, 547.68], ["TopMetal1", 638.56, 697.68], ["TopMetal1", 638.56, 847.68], ["TopMetal1", 638.56, 997.68], ["TopMetal1", 638.56, 1147.68], ["TopMetal1", 638.56, 1297.68],
  ["TopMetal1", 714.16, 97.68], ["TopMetal1", 714.16, 247.68], ["TopMetal1", 714.16, 397.68], ["TopMetal1", 714.16, 547.68], ["TopMetal1", 714.16, 697.68], ["TopMetal1", 714.16, 847.68], ["TopMetal1", 714.16, 997.68], ["TopMetal1", 714.16, 1147.68], ["TopMetal1", 714.16, 1297.68],
  ["TopMetal1", 789.76, 97.68], ["TopMetal1", 789.76, 247.68], ["TopMetal1", 789.76, 397.68], ["TopMetal1", 789.76, 547.68], ["TopMetal1", 789.76, 697.68], ["TopMetal1", 789.76, 847.68], ["TopMetal1", 789.76, 997.68], ["TopMetal1", 789.76, 1147.68], ["TopMetal1", 789.76, 1297.68],
  ["TopMetal1", 865.36, 97.68], ["TopMetal1", 865.36, 247.68], ["TopMetal1", 865.36, 397.68], ["TopMetal1", 865.36, 547.68], ["TopMetal1", 865.36, 697.68], ["TopMetal1", 865.36, 847.68], ["TopMetal1", 865.36, 997.68], ["TopMetal1", 865.36, 1147.68], ["TopMetal1", 865.36, 1297.68],
  ["TopMetal1", 940.96, 97.68], ["TopMetal1", 940.96, 247.68], ["TopMetal1", 940.96, 397.68], ["TopMetal1", 940.96, 547.68], ["TopMetal1", 940.96, 697.68], ["TopMetal1", 940.96, 847.68], ["TopMetal1", 940.96, 997.68], ["TopMetal1", 940.96, 1147.68], ["TopMetal1", 940.96, 1297.68],
  ["TopMetal1", 1016.56, 97.68], ["TopMetal1", 1016.56, 247.68], ["TopMetal1", 1016.56, 397.68], ["TopMetal1", 1016.56, 547.68], ["TopMetal1", 1016.56, 697.68], ["TopMetal1", 1016.56, 847.68], ["TopMetal1", 1016.56, 997.68], ["TopMetal1", 1016.56, 1147.68], ["TopMetal1", 1016.56, 1297.68],
  ["TopMetal1", 1092.16, 97.68], ["TopMetal1", 1092.16, 247.68], ["TopMetal1", 1092.16, 397.68], ["TopMetal1", 1092.16, 547.68], ["TopMetal1", 1092.16, 697.68], ["TopMetal1", 1092.16, 847.68], ["TopMetal1", 1092.16, 997.68], ["TopMetal1", 1092.16, 1147.68], ["TopMetal1", 1092.16, 1297.68],
  ["TopMetal1", 1167.76, 97.68], ["TopMetal1", 1167.76, 247.68], ["TopMetal1", 1167.76, 397.68], ["TopMetal1", 1167.76, 547.68], ["TopMetal1", 1167.76, 697.68], ["TopMetal1", 1167.76, 847.68], ["TopMetal1", 1167.76, 997.68], ["TopMetal1", 1167.76, 1147.68], ["TopMetal1", 1167.76, 1297.68],
  ["TopMetal1", 1243.36, 97.68], ["TopMetal1", 1243.36, 247.68], ["TopMetal1", 1243.36, 397.68], ["TopMetal1", 1243.36, 547.68], ["TopMetal1", 1243.36, 697.68], ["TopMetal1", 1243.36, 847.68], ["TopMetal1", 1243.36, 997.68], ["TopMetal1", 1243.36, 1147.68], ["TopMetal1", 1243.36, 1297.68],
  ["TopMetal1", 1318.96, 97.68], ["TopMetal1", 1318.96, 247.68], ["TopMetal1", 1318.96, 397.68], ["TopMetal1", 1318.96, 547.68], ["TopMetal1", 1318.96, 697.68], ["TopMetal1", 1318.96, 847.68], ["TopMetal1", 1318.96, 997.68], ["TopMetal1", 1318.96, 1147.68], ["TopMetal1", 1318.96, 1297.68],
  ["TopMetal1", 1394.56, 97.68], ["TopMetal1", 1394.56, 247.68], ["TopMetal1", 1394.56, 397.68], ["TopMetal1", 1394.56, 547.68], ["TopMetal1", 1394.56, 697.68], ["TopMetal1", 1394.56, 847.68], ["TopMetal1", 1394.56, 997.68], ["TopMetal1", 1394.56, 1147.68], ["TopMetal1", 1394.56, 1297.68],
  ["TopMetal1", 1470.16, 97.68], ["TopMetal1", 1470.16, 247.68], ["TopMetal1", 1470.16, 397.68], ["TopMetal1", 1470.16, 547.68], ["TopMetal1", 1470.16, 697.68], ["TopMetal1", 1470.16, 847.68], ["TopMetal1", 1470.16, 997.68], ["TopMetal1", 1470.16, 1147.68], ["TopMetal1", 1470.16, 1297.68],
  ["TopMetal1", 1545.76, 97.68], ["TopMetal1", 1545.76, 247.68], ["TopMetal1", 1545.76, 397.68], ["TopMetal1", 1545.76, 547.68], ["TopMetal1", 1545.76, 697.68], ["TopMetal1", 1545.76, 847.68], ["TopMetal1", 1545.76, 997.68], ["TopMetal1", 1545.76, 1147.68], ["TopMetal1", 1545.76, 1297.68],
  ["TopMetal1", 1621.36, 97.68], ["TopMetal1", 1621.36, 247.68], ["TopMetal1", 1621.36, 397.68], ["TopMetal1", 1621.36, 547.68], ["TopMetal1", 1621.36, 697.68], ["TopMetal1", 1621.36, 847.68], ["TopMetal1", 1621.36, 997.68], ["TopMetal1", 1621.36, 1147.68], ["TopMetal1", 1621.36, 1297.68],
  ["TopMetal1", 1696.96, 97.68], ["TopMetal1", 1696.96, 247.68], ["TopMetal1", 1696.96, 397.68], ["TopMetal1", 1696.96, 547.68], ["TopMetal1", 1696.96, 697.68], ["TopMetal1", 1696.96, 847.68], ["TopMetal1", 1696.96, 997.68], ["TopMetal1", 1696.96, 1147.68], ["TopMetal1", 1696.96, 1297.68],
  ["TopMetal1", 1772.56, 97.68], ["TopMetal1", 1772.56, 247.68], ["TopMetal1", 1772.56, 397.68], ["TopMetal1", 1772.56, 547.68], ["TopMetal1", 1772.56, 697.68], ["TopMetal1", 1772.56, 847.68], ["TopMetal1", 1772.56, 997.68], ["TopMetal1", 1772.56, 1147.68], ["TopMetal1", 1772.56, 1297.68],
  ["TopMetal1", 1848.16, 97.68], ["TopMetal1", 1848.16, 247.68], ["TopMetal1", 1848.16, 397.68], ["TopMetal1", 1848.16, 547.68], ["TopMetal1", 1848.16, 697.68], ["TopMetal1", 1848.16, 847.68], ["TopMetal1", 1848.16, 997.68], ["TopMetal1", 1848.16, 1147.68], ["TopMetal1", 1848.16, 1297.68],
  ["TopMetal1", 1923.76, 97.68], ["TopMetal1", 1923.76, 247.68], ["TopMetal1", 1923.76, 397.68], ["TopMetal1", 1923.76, 547.68], ["TopMetal1", 1923.76, 697.68], ["TopMetal1", 1923.76, 847.68], ["TopMetal1", 1923.76, 997.68], ["TopMetal1", 1923.76, 1147.68], ["TopMetal1", 1923.76, 1297.68],
  ["TopMetal1", 1999.36, 97.68], ["TopMetal1", 1999.36, 247.68], ["TopMetal1", 1999.36, 397.68], ["TopMetal1", 1999.36, 547.68], ["TopMetal1", 1999.36, 697.68], ["TopMetal1", 1999.36, 847.68], ["TopMetal1", 1999.36, 997.68], ["TopMetal1", 1999.36, 1147.68], ["TopMetal1", 1999.36, 1297.68],
  ["TopMetal1", 2074.96, 97.68], ["TopMetal1", 2074.96, 247.68], ["TopMetal1", 2074.96, 397.68], ["TopMetal1", 2074.96, 547.68], ["TopMetal1", 2074.96, 697.68], ["TopMetal1", 2074.96, 847.68], ["TopMetal1", 2074.96, 997.68], ["TopMetal1", 2074.96, 1147.68], ["TopMetal1", 2074.96, 1297.68],
]

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_q", "u_reg_file.ack_q", "u_reg_file.ready_q"]
reason = "four-phase request and acknowledge and the core-ready flag, each held until the other side answers and taken into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_addr_q", "u_reg_port.req_wdata_q", "u_reg_port.req_we_q"]
reason = "loaded only when a request starts and never reset, so held from before the request rises until the acknowledge falls, and used in core_clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata_q"]
to = ["u_reg_port.read_data_q"]
reason = "read data is held in core_clk before the acknowledge rises and taken into read_data_q, which has no reset, at the synchronized acknowledge. A core reset that clears it meanwhile clears the cfg ready flag too, and the read is then dropped and issued again"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reg_port.u_ready_sync.stage1_q", "u_reg_port.u_ready_sync.stage2_q"]
modes = ["func"]
reason = "core_rst_n clears the cfg copy of the core-ready flag at once, so the cfg side sees a core reset within a flop's recovery time. The flag's input stays low until the core has left reset, so the release needs no synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released by reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["scan_shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset ports reach the flops directly while shifting"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
