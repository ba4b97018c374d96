# Supply feed points of the 1.x outline

# Supply feed points where the chip's TopMetal2 straps cross the TopMetal1 stripes, as the
# integration notes assume for the IR-drop figure: a VDD strap at y = 50, 150, ... um and a
# VSS strap at y = 100, 200, ... um, each crossing every stripe of its net. One row per strap.
[power]
sources.VDD = [
  ["TopMetal1", 66.78, 50.0], ["TopMetal1", 142.38, 50.0], ["TopMetal1", 217.98, 50.0], ["TopMetal1", 293.58, 50.0], ["TopMetal1", 369.18, 50.0], ["TopMetal1", 444.78, 50.0], ["TopMetal1", 520.38, 50.0], ["TopMetal1", 595.98, 50.0], ["TopMetal1", 671.58, 50.0], ["TopMetal1", 747.18, 50.0], ["TopMetal1", 822.78, 50.0], ["TopMetal1", 898.38, 50.0], ["TopMetal1", 973.98, 50.0], ["TopMetal1", 1049.58, 50.0], ["TopMetal1", 1125.18, 50.0], ["TopMetal1", 1200.78, 50.0], ["TopMetal1", 1276.38, 50.0], ["TopMetal1", 1351.98, 50.0], ["TopMetal1", 1427.58, 50.0], ["TopMetal1", 1503.18, 50.0], ["TopMetal1", 1578.78, 50.0],
  ["TopMetal1", 66.78, 150.0], ["TopMetal1", 142.38, 150.0], ["TopMetal1", 217.98, 150.0], ["TopMetal1", 293.58, 150.0], ["TopMetal1", 369.18, 150.0], ["TopMetal1", 444.78, 150.0], ["TopMetal1", 520.38, 150.0], ["TopMetal1", 595.98, 150.0], ["TopMetal1", 671.58, 150.0], ["TopMetal1", 747.18, 150.0], ["TopMetal1", 822.78, 150.0], ["TopMetal1", 898.38, 150.0], ["TopMetal1", 973.98, 150.0], ["TopMetal1", 1049.58, 150.0], ["TopMetal1", 1125.18, 150.0], ["TopMetal1", 1200.78, 150.0], ["TopMetal1", 1276.38, 150.0], ["TopMetal1", 1351.98, 150.0], ["TopMetal1", 1427.58, 150.0], ["TopMetal1", 1503.18, 150.0], ["TopMetal1", 1578.78, 150.0],
  ["TopMetal1", 66.78, 250.0], ["TopMetal1", 142.38, 250.0], ["TopMetal1", 217.98, 250.0], ["TopMetal1", 293.58, 250.0], ["TopMetal1", 369.18, 250.0], ["TopMetal1", 444.78, 250.0], ["TopMetal1", 520.38, 250.0], ["TopMetal1", 595.98, 250.0], ["TopMetal1", 671.58, 250.0], ["TopMetal1", 747.18, 250.0], ["TopMetal1", 822.78, 250.0], ["TopMetal1", 898.38, 250.0], ["TopMetal1", 973.98, 250.0], ["TopMetal1", 1049.58, 250.0], ["TopMetal1", 1125.18, 250.0], ["TopMetal1", 1200.78, 250.0], ["TopMetal1", 1276.38, 250.0], ["TopMetal1", 1351.98, 250.0], ["TopMetal1", 1427.58, 250.0], ["TopMetal1", 1503.18, 250.0], ["TopMetal1", 1578.78, 250.0],
  ["TopMetal1", 66.78, 350.0], ["TopMetal1", 142.38, 350.0], ["TopMetal1", 217.98, 350.0], ["TopMetal1", 293.58, 350.0], ["TopMetal1", 369.18, 350.0], ["TopMetal1", 444.78, 350.0], ["TopMetal1", 520.38, 350.0], ["TopMetal1", 595.98, 350.0], ["TopMetal1", 671.58, 350.0], ["TopMetal1", 747.18, 350.0], ["TopMetal1", 822.78, 350.0], ["TopMetal1", 898.38, 350.0], ["TopMetal1", 973.98, 350.0], ["TopMetal1", 1049.58, 350.0], ["TopMetal1", 1125.18, 350.0], ["TopMetal1", 1200.78, 350.0], ["TopMetal1", 1276.38, 350.0], ["TopMetal1", 1351.98, 350.0], ["TopMetal1", 1427.58, 350.0], ["TopMetal1", 1503.18, 350.0], ["TopMetal1", 1578.78, 350.0],
  ["TopMetal1", 66.78, 450.0], ["TopMetal1", 142.38, 450.0], ["TopMetal1", 217.98, 450.0], ["TopMetal1", 293.58, 450.0], ["TopMetal1", 369.18, 450.0], ["TopMetal1", 444.78, 450.0], ["TopMetal1", 520.38, 450.0], ["TopMetal1", 595.98, 450.0], ["TopMetal1", 671.58, 450.0], ["TopMetal1", 747.18, 450.0], ["TopMetal1", 822.78, 450.0], ["TopMetal1", 898.38, 450.0], ["TopMetal1", 973.98, 450.0], ["TopMetal1", 1049.58, 450.0], ["TopMetal1", 1125.18, 450.0], ["TopMetal1", 1200.78, 450.0], ["TopMetal1", 1276.38, 450.0], ["TopMetal1", 1351.98, 450.0], ["TopMetal1", 1427.58, 450.0], ["TopMetal1", 1503.18, 450.0], ["TopMetal1", 1578.78, 450.0],
  ["TopMetal1", 66.78, 550.0], ["TopMetal1", 142.38, 550.0], ["TopMetal1", 217.98, 550.0], ["TopMetal1", 293.58, 550.0], ["TopMetal1", 369.18, 550.0], ["TopMetal1", 444.78, 550.0], ["TopMetal1", 520.38, 550.0], ["TopMetal1", 595.98, 550.0], ["TopMetal1", 671.58, 550.0], ["TopMetal1", 747.18, 550.0], ["TopMetal1", 822.78, 550.0], ["TopMetal1", 898.38, 550.0], ["TopMetal1", 973.98, 550.0], ["TopMetal1", 1049.58, 550.0], ["TopMetal1", 1125.18, 550.0], ["TopMetal1", 1200.78, 550.0], ["TopMetal1", 1276.38, 550.0], ["TopMetal1", 1351.98, 550.0], ["TopMetal1", 1427.58, 550.0], ["TopMetal1", 1503.18, 550.0], ["TopMetal1", 1578.78, 550.0],
  ["TopMetal1", 66.78, 650.0], ["TopMetal1", 142.38, 650.0], ["TopMetal1", 217.98, 650.0], ["TopMetal1", 293.58, 650.0], ["TopMetal1", 369.18, 650.0], ["TopMetal1", 444.78, 650.0], ["TopMetal1", 520.38, 650.0], ["TopMetal1", 595.98, 650.0], ["TopMetal1", 671.58, 650.0], ["TopMetal1", 747.18, 650.0], ["TopMetal1", 822.78, 650.0], ["TopMetal1", 898.38, 650.0], ["TopMetal1", 973.98, 650.0], ["TopMetal1", 1049.58, 650.0], ["TopMetal1", 1125.18, 650.0], ["TopMetal1", 1200.78, 650.0], ["TopMetal1", 1276.38, 650.0], ["TopMetal1", 1351.98, 650.0], ["TopMetal1", 1427.58, 650.0], ["TopMetal1", 1503.18, 650.0], ["TopMetal1", 1578.78, 650.0],
  ["TopMetal1", 66.78, 750.0], ["TopMetal1", 142.38, 750.0], ["TopMetal1", 217.98, 750.0], ["TopMetal1", 293.58, 750.0], ["TopMetal1", 369.18, 750.0], ["TopMetal1", 444.78, 750.0], ["TopMetal1", 520.38, 750.0], ["TopMetal1", 595.98, 750.0], ["TopMetal1", 671.58, 750.0], ["TopMetal1", 747.18, 750.0], ["TopMetal1", 822.78, 750.0], ["TopMetal1", 898.38, 750.0], ["TopMetal1", 973.98, 750.0], ["TopMetal1", 1049.58, 750.0], ["TopMetal1", 1125.18, 750.0], ["TopMetal1", 1200.78, 750.0], ["TopMetal1", 1276.38, 750.0], ["TopMetal1", 1351.98, 750.0], ["TopMetal1", 1427.58, 750.0], ["TopMetal1", 1503.18, 750.0], ["TopMetal1", 1578.78, 750.0],
  ["TopMetal1", 66.78, 850.0], ["TopMetal1", 142.38, 850.0], ["TopMetal1", 217.98, 850.0], ["TopMetal1", 293.58, 850.0], ["TopMetal1", 369.18, 850.0], ["TopMetal1", 444.78, 850.0], ["TopMetal1", 520.38, 850.0], ["TopMetal1", 595.98, 850.0], ["TopMetal1", 671.58, 850.0], ["TopMetal1", 747.18, 850.0], ["TopMetal1", 822.78, 850.0], ["TopMetal1", 898.38, 850.0], ["TopMetal1", 973.98, 850.0], ["TopMetal1", 1049.58, 850.0], ["TopMetal1", 1125.18, 850.0], ["TopMetal1", 1200.78, 850.0], ["TopMetal1", 1276.38, 850.0], ["TopMetal1", 1351.98, 850.0], ["TopMetal1", 1427.58, 850.0], ["TopMetal1", 1503.18, 850.0], ["TopMetal1", 1578.78, 850.0],
  ["TopMetal1", 66.78, 950.0], ["TopMetal1", 142.38, 950.0], ["TopMetal1", 217.98, 950.0], ["TopMetal1", 293.58, 950.0], ["TopMetal1", 369.18, 950.0], ["TopMetal1", 444.78, 950.0], ["TopMetal1", 520.38, 950.0], ["TopMetal1", 595.98, 950.0], ["TopMetal1", 671.58, 950.0], ["TopMetal1", 747.18, 950.0], ["TopMetal1", 822.78, 950.0], ["TopMetal1", 898.38, 950.0], ["TopMetal1", 973.98, 950.0], ["TopMetal1", 1049.58, 950.0], ["TopMetal1", 1125.18, 950.0], ["TopMetal1", 1200.78, 950.0], ["TopMetal1", 1276.38, 950.0], ["TopMetal1", 1351.98, 950.0], ["TopMetal1", 1427.58, 950.0], ["TopMetal1", 1503.18, 950.0], ["TopMetal1", 1578.78, 950.0],
]
sources.VSS = [
  ["TopMetal1", 28.98, 100.0], ["TopMetal1", 104.58, 100.0], ["TopMetal1", 180.18, 100.0], ["TopMetal1", 255.78, 100.0], ["TopMetal1", 331.38, 100.0], ["TopMetal1", 406.98, 100.0], ["TopMetal1", 482.58, 100.0], ["TopMetal1", 558.18, 100.0], ["TopMetal1", 633.78, 100.0], ["TopMetal1", 709.38, 100.0], ["TopMetal1", 784.98, 100.0], ["TopMetal1", 860.58, 100.0], ["TopMetal1", 936.18, 100.0], ["TopMetal1", 1011.78, 100.0], ["TopMetal1", 1087.38, 100.0], ["TopMetal1", 1162.98, 100.0], ["TopMetal1", 1238.58, 100.0], ["TopMetal1", 1314.18, 100.0], ["TopMetal1", 1389.78, 100.0], ["TopMetal1", 1465.38, 100.0], ["TopMetal1", 1540.98, 100.0], ["TopMetal1", 1616.58, 100.0],
  ["TopMetal1", 28.98, 200.0], ["TopMetal1", 104.58, 200.0], ["TopMetal1", 180.18, 200.0], ["TopMetal1", 255.78, 200.0], ["TopMetal1", 331.38, 200.0], ["TopMetal1", 406.98, 200.0], ["TopMetal1", 482.58, 200.0], ["TopMetal1", 558.18, 200.0], ["TopMetal1", 633.78, 200.0], ["TopMetal1", 709.38, 200.0], ["TopMetal1", 784.98, 200.0], ["TopMetal1", 860.58, 200.0], ["TopMetal1", 936.18, 200.0], ["TopMetal1", 1011.78, 200.0], ["TopMetal1", 1087.38, 200.0], ["TopMetal1", 1162.98, 200.0], ["TopMetal1", 1238.58, 200.0], ["TopMetal1", 1314.18, 200.0], ["TopMetal1", 1389.78, 200.0], ["TopMetal1", 1465.38, 200.0], ["TopMetal1", 1540.98, 200.0], ["TopMetal1", 1616.58, 200.0],
  ["TopMetal1", 28.98, 300.0], ["TopMetal1", 104.58, 300.0], ["TopMetal1", 180.18, 300.0], ["TopMetal1", 255.78, 300.0], ["TopMetal1", 331.38, 300.0], ["TopMetal1", 406.98, 300.0], ["TopMetal1", 482.58, 300.0], ["TopMetal1", 558.18, 300.0], ["TopMetal1", 633.78, 300.0], ["TopMetal1", 709.38, 300.0], ["TopMetal1", 784.98, 300.0], ["TopMetal1", 860.58, 300.0], ["TopMetal1", 936.18, 300.0], ["TopMetal1", 1011.78, 300.0], ["TopMetal1", 1087.38, 300.0], ["TopMetal1", 1162.98, 300.0], ["TopMetal1", 1238.58, 300.0], ["TopMetal1", 1314.18, 300.0], ["TopMetal1", 1389.78, 300.0], ["TopMetal1", 1465.38, 300.0], ["TopMetal1", 1540.98, 300.0], ["TopMetal1", 1616.58, 300.0],
  ["TopMetal1", 28.98, 400.0], ["TopMetal1", 104.58, 400.0], ["TopMetal1", 180.18, 400.0], ["TopMetal1", 255.78, 400.0], ["TopMetal1", 331.38, 400.0], ["TopMetal1", 406.98, 400.0], ["TopMetal1", 482.58, 400.0], ["TopMetal1", 558.18, 400.0], ["TopMetal1", 633.78, 400.0], ["TopMetal1", 709.38, 400.0], ["TopMetal1", 784.98, 400.0], ["TopMetal1", 860.58, 400.0], ["TopMetal1", 936.18, 400.0], ["TopMetal1", 1011.78, 400.0], ["TopMetal1", 1087.38, 400.0], ["TopMetal1", 1162.98, 400.0], ["TopMetal1", 1238.58, 400.0], ["TopMetal1", 1314.18, 400.0], ["TopMetal1", 1389.78, 400.0], ["TopMetal1", 1465.38, 400.0], ["TopMetal1", 1540.98, 400.0], ["TopMetal1", 1616.58, 400.0],
  ["TopMetal1", 28.98, 500.0], ["TopMetal1", 104.58, 500.0], ["TopMetal1", 180.18, 500.0], ["TopMetal1", 255.78, 500.0], ["TopMetal1", 331.38, 500.0], ["TopMetal1", 406.98, 500.0], ["TopMetal1", 482.58, 500.0], ["TopMetal1", 558.18, 500.0], ["TopMetal1", 633.78, 500.0], ["TopMetal1", 709.38, 500.0], ["TopMetal1", 784.98, 500.0], ["TopMetal1", 860.58, 500.0], ["TopMetal1", 936.18, 500.0], ["TopMetal1", 1011.78, 500.0], ["TopMetal1", 1087.38, 500.0], ["TopMetal1", 1162.98, 500.0], ["TopMetal1", 1238.58, 500.0], ["TopMetal1", 1314.18, 500.0], ["TopMetal1", 1389.78, 500.0], ["TopMetal1", 1465.38, 500.0], ["TopMetal1", 1540.98, 500.0], ["TopMetal1", 1616.58, 500.0],
  ["TopMetal1", 28.98, 600.0], ["TopMetal1", 104.58, 600.0], ["TopMetal1", 180.18, 600.0], ["TopMetal1", 255.78, 600.0], ["TopMetal1", 331.38, 600.0], ["TopMetal1", 406.98, 600.0], ["TopMetal1", 482.58, 600.0], ["TopMetal1", 558.18, 600.0], ["TopMetal1", 633.78, 600.0], ["TopMetal1", 709.38, 600.0], ["TopMetal1", 784.98, 600.0], ["TopMetal1", 860.58, 600.0], ["TopMetal1", 936.18, 600.0], ["TopMetal1", 1011.78, 600.0], ["TopMetal1", 1087.38, 600.0], ["TopMetal1", 1162.98, 600.0], ["TopMetal1", 1238.58, 600.0], ["TopMetal1", 1314.18, 600.0], ["TopMetal1", 1389.78, 600.0], ["TopMetal1", 1465.38, 600.0], ["TopMetal1", 1540.98, 600.0], ["TopMetal1", 1616.58, 600.0],
  ["TopMetal1", 28.98, 700.0], ["TopMetal1", 104.58, 700.0], ["TopMetal1", 180.18, 700.0], ["TopMetal1", 255.78, 700.0], ["TopMetal1", 331.38, 700.0], ["TopMetal1", 406.98, 700.0], ["TopMetal1", 482.58, 700.0], ["TopMetal1", 558.18, 700.0], ["TopMetal1", 633.78, 700.0], ["TopMetal1", 709.38, 700.0], ["TopMetal1", 784.98, 700.0], ["TopMetal1", 860.58, 700.0], ["TopMetal1", 936.18, 700.0], ["TopMetal1", 1011.78, 700.0], ["TopMetal1", 1087.38, 700.0], ["TopMetal1", 1162.98, 700.0], ["TopMetal1", 1238.58, 700.0], ["TopMetal1", 1314.18, 700.0], ["TopMetal1", 1389.78, 700.0], ["TopMetal1", 1465.38, 700.0], ["TopMetal1", 1540.98, 700.0], ["TopMetal1", 1616.58, 700.0],
  ["TopMetal1", 28.98, 800.0], ["TopMetal1", 104.58, 800.0], ["TopMetal1", 180.18, 800.0], ["TopMetal1", 255.78, 800.0], ["TopMetal1", 331.38, 800.0], ["TopMetal1", 406.98, 800.0], ["TopMetal1", 482.58, 800.0], ["TopMetal1", 558.18, 800.0], ["TopMetal1", 633.78, 800.0], ["TopMetal1", 709.38, 800.0], ["TopMetal1", 784.98, 800.0], ["TopMetal1", 860.58, 800.0], ["TopMetal1", 936.18, 800.0], ["TopMetal1", 1011.78, 800.0], ["TopMetal1", 1087.38, 800.0], ["TopMetal1", 1162.98, 800.0], ["TopMetal1", 1238.58, 800.0], ["TopMetal1", 1314.18, 800.0], ["TopMetal1", 1389.78, 800.0], ["TopMetal1", 1465.38, 800.0], ["TopMetal1", 1540.98, 800.0], ["TopMetal1", 1616.58, 800.0],
  ["TopMetal1", 28.98, 900.0], ["TopMetal1", 104.58, 900.0], ["TopMetal1", 180.18, 900.0], ["TopMetal1", 255.78, 900.0], ["TopMetal1", 331.38, 900.0], ["TopMetal1", 406.98, 900.0], ["TopMetal1", 482.58, 900.0], ["TopMetal1", 558.18, 900.0], ["TopMetal1", 633.78, 900.0], ["TopMetal1", 709.38, 900.0], ["TopMetal1", 784.98, 900.0], ["TopMetal1", 860.58, 900.0], ["TopMetal1", 936.18, 900.0], ["TopMetal1", 1011.78, 900.0], ["TopMetal1", 1087.38, 900.0], ["TopMetal1", 1162.98, 900.0], ["TopMetal1", 1238.58, 900.0], ["TopMetal1", 1314.18, 900.0], ["TopMetal1", 1389.78, 900.0], ["TopMetal1", 1465.38, 900.0], ["TopMetal1", 1540.98, 900.0], ["TopMetal1", 1616.58, 900.0],
  ["TopMetal1", 28.98, 1000.0], ["TopMetal1", 104.58, 1000.0], ["TopMetal1", 180.18, 1000.0], ["TopMetal1", 255.78, 1000.0], ["TopMetal1", 331.38, 1000.0], ["TopMetal1", 406.98, 1000.0], ["TopMetal1", 482.58, 1000.0], ["TopMetal1", 558.18, 1000.0], ["TopMetal1", 633.78, 1000.0], ["TopMetal1", 709.38, 1000.0], ["TopMetal1", 784.98, 1000.0], ["TopMetal1", 860.58, 1000.0], ["TopMetal1", 936.18, 1000.0], ["TopMetal1", 1011.78, 1000.0], ["TopMetal1", 1087.38, 1000.0], ["TopMetal1", 1162.98, 1000.0], ["TopMetal1", 1238.58, 1000.0], ["TopMetal1", 1314.18, 1000.0], ["TopMetal1", 1389.78, 1000.0], ["TopMetal1", 1465.38, 1000.0], ["TopMetal1", 1540.98, 1000.0], ["TopMetal1", 1616.58, 1000.0],
]
