# ==========================================================================
# megrim_dbf.sources.toml : IR feed points, from scripts/feed_points.py
# ==========================================================================

# Written from build/next/p10/results/ihp-sg13g2/megrim_dbf/base/4_cts.odb. Run the generator again after a
# change of the power grid.

[power]
sources.VDD = [
    ["TopMetal1", 66.760, 50.000],
    ["TopMetal1", 66.760, 150.000],
    ["TopMetal1", 66.760, 250.000],
    ["TopMetal1", 66.760, 350.000],
    ["TopMetal1", 66.760, 450.000],
    ["TopMetal1", 66.760, 550.000],
    ["TopMetal1", 66.760, 650.000],
    ["TopMetal1", 66.760, 750.000],
    ["TopMetal1", 66.760, 850.000],
    ["TopMetal1", 66.760, 950.000],
    ["TopMetal1", 66.760, 1050.000],
    ["TopMetal1", 66.760, 1150.000],
    ["TopMetal1", 66.760, 1250.000],
    ["TopMetal1", 66.760, 1350.000],
    ["TopMetal1", 66.760, 1450.000],
    ["TopMetal1", 66.760, 1550.000],
    ["TopMetal1", 66.760, 1650.000],
    ["TopMetal1", 66.760, 1750.000],
    ["TopMetal1", 142.360, 50.000],
    ["TopMetal1", 142.360, 150.000],
    ["TopMetal1", 142.360, 250.000],
    ["TopMetal1", 142.360, 350.000],
    ["TopMetal1", 142.360, 450.000],
    ["TopMetal1", 142.360, 550.000],
    ["TopMetal1", 142.360, 650.000],
    ["TopMetal1", 142.360, 750.000],
    ["TopMetal1", 142.360, 850.000],
    ["TopMetal1", 142.360, 950.000],
    ["TopMetal1", 142.360, 1050.000],
    ["TopMetal1", 142.360, 1150.000],
    ["TopMetal1", 142.360, 1250.000],
    ["TopMetal1", 142.360, 1350.000],
    ["TopMetal1", 142.360, 1450.000],
    ["TopMetal1", 142.360, 1550.000],
    ["TopMetal1", 142.360, 1650.000],
    ["TopMetal1", 142.360, 1750.000],
    ["TopMetal1", 217.960, 50.000],
    ["TopMetal1", 217.960, 150.000],
    ["TopMetal1", 217.960, 250.000],
    ["TopMetal1", 217.960, 350.000],
    ["TopMetal1", 217.960, 450.000],
    ["TopMetal1", 217.960, 550.000],
    ["TopMetal1", 217.960, 650.000],
    ["TopMetal1", 217.960, 750.000],
    ["TopMetal1", 217.960, 850.000],
    ["TopMetal1", 217.960, 950.000],
    ["TopMetal1", 217.960, 1050.000],
    ["TopMetal1", 217.960, 1150.000],
    ["TopMetal1", 217.960, 1250.000],
    ["TopMetal1", 217.960, 1350.000],
    ["TopMetal1", 217.960, 1450.000],
    ["TopMetal1", 217.960, 1550.000],
    ["TopMetal1", 217.960, 1650.000],
    ["TopMetal1", 217.960, 1750.000],
    ["TopMetal1", 293.560, 50.000],
    ["TopMetal1", 293.560, 150.000],
    ["TopMetal1", 293.560, 250.000],
    ["TopMetal1", 293.560, 350.000],
    ["TopMetal1", 293.560, 450.000],
    ["TopMetal1", 293.560, 550.000],
    ["TopMetal1", 293.560, 650.000],
    ["TopMetal1", 293.560, 750.000],
    ["TopMetal1", 293.560, 850.000],
    ["TopMetal1", 293.560, 950.000],
    ["TopMetal1", 293.560, 1050.000],
    ["TopMetal1", 293.560, 1150.000],
    ["TopMetal1", 293.560, 1250.000],
    ["TopMetal1", 293.560, 1350.000],
    ["TopMetal1", 293.560, 1450.000],
    ["TopMetal1", 293.560, 1550.000],
    ["TopMetal1", 293.560, 1650.000],
    ["TopMetal1", 293.560, 1750.000],
    ["TopMetal1", 369.160, 50.000],
    ["TopMetal1", 369.160, 150.000],
    ["TopMetal1", 369.160, 250.000],
    ["TopMetal1", 369.160, 350.000],
    ["TopMetal1", 369.160, 450.000],
    ["TopMetal1", 369.160, 550.000],
    ["TopMetal1", 369.160, 650.000],
    ["TopMetal1", 369.160, 750.000],
    ["TopMetal1", 369.160, 850.000],
    ["TopMetal1", 369.160, 950.000],
    ["TopMetal1", 369.160, 1050.000],
    ["TopMetal1", 369.160, 1150.000],
    ["TopMetal1", 369.160, 1250.000],
    ["TopMetal1", 369.160, 1350.000],
    ["TopMetal1", 369.160, 1450.000],
    ["TopMetal1", 369.160, 1550.000],
    ["TopMetal1", 369.160, 1650.000],
    ["TopMetal1", 369.160, 1750.000],
    ["TopMetal1", 444.760, 50.000],
    ["TopMetal1", 444.760, 150.000],
    ["TopMetal1", 444.760, 250.000],
    ["TopMetal1", 444.760, 350.000],
    ["TopMetal1", 444.760, 450.000],
    ["TopMetal1", 444.760, 550.000],
    ["TopMetal1", 444.760, 650.000],
    ["TopMetal1", 444.760, 750.000],
    ["TopMetal1", 444.760, 850.000],
    ["TopMetal1", 444.760, 950.000],
    ["TopMetal1", 444.760, 1050.000],
    ["TopMetal1", 444.760, 1150.000],
    ["TopMetal1", 444.760, 1250.000],
    ["TopMetal1", 444.760, 1350.000],
    ["TopMetal1", 444.760, 1450.000],
    ["TopMetal1", 444.760, 1550.000],
    ["TopMetal1", 444.760, 1650.000],
    ["TopMetal1", 444.760, 1750.000],
    ["TopMetal1", 520.360, 50.000],
    ["TopMetal1", 520.360, 150.000],
    ["TopMetal1", 520.360, 250.000],
    ["TopMetal1", 520.360, 350.000],
    ["TopMetal1", 520.360, 450.000],
    ["TopMetal1", 520.360, 550.000],
    ["TopMetal1", 520.360, 650.000],
    ["TopMetal1", 520.360, 750.000],
    ["TopMetal1", 520.360, 850.000],
    ["TopMetal1", 520.360, 950.000],
    ["TopMetal1", 520.360, 1050.000],
    ["TopMetal1", 520.360, 1150.000],
    ["TopMetal1", 520.360, 1250.000],
    ["TopMetal1", 520.360, 1350.000],
    ["TopMetal1", 520.360, 1450.000],
    ["TopMetal1", 520.360, 1550.000],
    ["TopMetal1", 520.360, 1650.000],
    ["TopMetal1", 520.360, 1750.000],
    ["TopMetal1", 595.960, 50.000],
    ["TopMetal1", 595.960, 150.000],
    ["TopMetal1", 595.960, 250.000],
    ["TopMetal1", 595.960, 350.000],
    ["TopMetal1", 595.960, 450.000],
    ["TopMetal1", 595.960, 550.000],
    ["TopMetal1", 595.960, 650.000],
    ["TopMetal1", 595.960, 750.000],
    ["TopMetal1", 595.960, 850.000],
    ["TopMetal1", 595.960, 950.000],
    ["TopMetal1", 595.960, 1050.000],
    ["TopMetal1", 595.960, 1150.000],
    ["TopMetal1", 595.960, 1250.000],
    ["TopMetal1", 595.960, 1350.000],
    ["TopMetal1", 595.960, 1450.000],
    ["TopMetal1", 595.960, 1550.000],
    ["TopMetal1", 595.960, 1650.000],
    ["TopMetal1", 595.960, 1750.000],
    ["TopMetal1", 671.560, 50.000],
    ["TopMetal1", 671.560, 150.000],
    ["TopMetal1", 671.560, 250.000],
    ["TopMetal1", 671.560, 350.000],
    ["TopMetal1", 671.560, 450.000],
    ["TopMetal1", 671.560, 550.000],
    ["TopMetal1", 671.560, 650.000],
    ["TopMetal1", 671.560, 750.000],
    ["TopMetal1", 671.560, 850.000],
    ["TopMetal1", 671.560, 950.000],
    ["TopMetal1", 671.560, 1050.000],
    ["TopMetal1", 671.560, 1150.000],
    ["TopMetal1", 671.560, 1250.000],
    ["TopMetal1", 671.560, 1350.000],
    ["TopMetal1", 671.560, 1450.000],
    ["TopMetal1", 671.560, 1550.000],
    ["TopMetal1", 671.560, 1650.000],
    ["TopMetal1", 671.560, 1750.000],
    ["TopMetal1", 747.160, 50.000],
    ["TopMetal1", 747.160, 150.000],
    ["TopMetal1", 747.160, 250.000],
    ["TopMetal1", 747.160, 350.000],
    ["TopMetal1", 747.160, 450.000],
    ["TopMetal1", 747.160, 550.000],
    ["TopMetal1", 747.160, 650.000],
    ["TopMetal1", 747.160, 750.000],
    ["TopMetal1", 747.160, 850.000],
    ["TopMetal1", 747.160, 950.000],
    ["TopMetal1", 747.160, 1050.000],
    ["TopMetal1", 747.160, 1150.000],
    ["TopMetal1", 747.160, 1250.000],
    ["TopMetal1", 747.160, 1350.000],
    ["TopMetal1", 747.160, 1450.000],
    ["TopMetal1", 747.160, 1550.000],
    ["TopMetal1", 747.160, 1650.000],
    ["TopMetal1", 747.160, 1750.000],
    ["TopMetal1", 822.760, 50.000],
    ["TopMetal1", 822.760, 150.000],
    ["TopMetal1", 822.760, 250.000],
    ["TopMetal1", 822.760, 350.000],
    ["TopMetal1", 822.760, 450.000],
    ["TopMetal1", 822.760, 550.000],
    ["TopMetal1", 822.760, 650.000],
    ["TopMetal1", 822.760, 750.000],
    ["TopMetal1", 822.760, 850.000],
    ["TopMetal1", 822.760, 950.000],
    ["TopMetal1", 822.760, 1050.000],
    ["TopMetal1", 822.760, 1150.000],
    ["TopMetal1", 822.760, 1250.000],
    ["TopMetal1", 822.760, 1350.000],
    ["TopMetal1", 822.760, 1450.000],
    ["TopMetal1", 822.760, 1550.000],
    ["TopMetal1", 822.760, 1650.000],
    ["TopMetal1", 822.760, 1750.000],
    ["TopMetal1", 898.360, 50.000],
    ["TopMetal1", 898.360, 150.000],
    ["TopMetal1", 898.360, 250.000],
    ["TopMetal1", 898.360, 350.000],
    ["TopMetal1", 898.360, 450.000],
    ["TopMetal1", 898.360, 550.000],
    ["TopMetal1", 898.360, 650.000],
    ["TopMetal1", 898.360, 750.000],
    ["TopMetal1", 898.360, 850.000],
    ["TopMetal1", 898.360, 950.000],
    ["TopMetal1", 898.360, 1050.000],
    ["TopMetal1", 898.360, 1150.000],
    ["TopMetal1", 898.360, 1250.000],
    ["TopMetal1", 898.360, 1350.000],
    ["TopMetal1", 898.360, 1450.000],
    ["TopMetal1", 898.360, 1550.000],
    ["TopMetal1", 898.360, 1650.000],
    ["TopMetal1", 898.360, 1750.000],
    ["TopMetal1", 973.960, 50.000],
    ["TopMetal1", 973.960, 150.000],
    ["TopMetal1", 973.960, 250.000],
    ["TopMetal1", 973.960, 350.000],
    ["TopMetal1", 973.960, 450.000],
    ["TopMetal1", 973.960, 550.000],
    ["TopMetal1", 973.960, 650.000],
    ["TopMetal1", 973.960, 750.000],
    ["TopMetal1", 973.960, 850.000],
    ["TopMetal1", 973.960, 950.000],
    ["TopMetal1", 973.960, 1050.000],
    ["TopMetal1", 973.960, 1150.000],
    ["TopMetal1", 973.960, 1250.000],
    ["TopMetal1", 973.960, 1350.000],
    ["TopMetal1", 973.960, 1450.000],
    ["TopMetal1", 973.960, 1550.000],
    ["TopMetal1", 973.960, 1650.000],
    ["TopMetal1", 973.960, 1750.000],
    ["TopMetal1", 1049.560, 50.000],
    ["TopMetal1", 1049.560, 150.000],
    ["TopMetal1", 1049.560, 250.000],
    ["TopMetal1", 1049.560, 350.000],
    ["TopMetal1", 1049.560, 450.000],
    ["TopMetal1", 1049.560, 550.000],
    ["TopMetal1", 1049.560, 650.000],
    ["TopMetal1", 1049.560, 750.000],
    ["TopMetal1", 1049.560, 850.000],
    ["TopMetal1", 1049.560, 950.000],
    ["TopMetal1", 1049.560, 1050.000],
    ["TopMetal1", 1049.560, 1150.000],
    ["TopMetal1", 1049.560, 1250.000],
    ["TopMetal1", 1049.560, 1350.000],
    ["TopMetal1", 1049.560, 1450.000],
    ["TopMetal1", 1049.560, 1550.000],
    ["TopMetal1", 1049.560, 1650.000],
    ["TopMetal1", 1049.560, 1750.000],
    ["TopMetal1", 1125.160, 50.000],
    ["TopMetal1", 1125.160, 150.000],
    ["TopMetal1", 1125.160, 250.000],
    ["TopMetal1", 1125.160, 350.000],
    ["TopMetal1", 1125.160, 450.000],
    ["TopMetal1", 1125.160, 550.000],
    ["TopMetal1", 1125.160, 650.000],
    ["TopMetal1", 1125.160, 750.000],
    ["TopMetal1", 1125.160, 850.000],
    ["TopMetal1", 1125.160, 950.000],
    ["TopMetal1", 1125.160, 1050.000],
    ["TopMetal1", 1125.160, 1150.000],
    ["TopMetal1", 1125.160, 1250.000],
    ["TopMetal1", 1125.160, 1350.000],
    ["TopMetal1", 1125.160, 1450.000],
    ["TopMetal1", 1125.160, 1550.000],
    ["TopMetal1", 1125.160, 1650.000],
    ["TopMetal1", 1125.160, 1750.000],
    ["TopMetal1", 1200.760, 50.000],
    ["TopMetal1", 1200.760, 150.000],
    ["TopMetal1", 1200.760, 250.000],
    ["TopMetal1", 1200.760, 350.000],
    ["TopMetal1", 1200.760, 450.000],
    ["TopMetal1", 1200.760, 550.000],
    ["TopMetal1", 1200.760, 650.000],
    ["TopMetal1", 1200.760, 750.000],
    ["TopMetal1", 1200.760, 850.000],
    ["TopMetal1", 1200.760, 950.000],
    ["TopMetal1", 1200.760, 1050.000],
    ["TopMetal1", 1200.760, 1150.000],
    ["TopMetal1", 1200.760, 1250.000],
    ["TopMetal1", 1200.760, 1350.000],
    ["TopMetal1", 1200.760, 1450.000],
    ["TopMetal1", 1200.760, 1550.000],
    ["TopMetal1", 1200.760, 1650.000],
    ["TopMetal1", 1200.760, 1750.000],
    ["TopMetal1", 1276.360, 50.000],
    ["TopMetal1", 1276.360, 150.000],
    ["TopMetal1", 1276.360, 250.000],
    ["TopMetal1", 1276.360, 350.000],
    ["TopMetal1", 1276.360, 450.000],
    ["TopMetal1", 1276.360, 550.000],
    ["TopMetal1", 1276.360, 650.000],
    ["TopMetal1", 1276.360, 750.000],
    ["TopMetal1", 1276.360, 850.000],
    ["TopMetal1", 1276.360, 950.000],
    ["TopMetal1", 1276.360, 1050.000],
    ["TopMetal1", 1276.360, 1150.000],
    ["TopMetal1", 1276.360, 1250.000],
    ["TopMetal1", 1276.360, 1350.000],
    ["TopMetal1", 1276.360, 1450.000],
    ["TopMetal1", 1276.360, 1550.000],
    ["TopMetal1", 1276.360, 1650.000],
    ["TopMetal1", 1276.360, 1750.000],
    ["TopMetal1", 1351.960, 50.000],
    ["TopMetal1", 1351.960, 150.000],
    ["TopMetal1", 1351.960, 250.000],
    ["TopMetal1", 1351.960, 350.000],
    ["TopMetal1", 1351.960, 450.000],
    ["TopMetal1", 1351.960, 550.000],
    ["TopMetal1", 1351.960, 650.000],
    ["TopMetal1", 1351.960, 750.000],
    ["TopMetal1", 1351.960, 850.000],
    ["TopMetal1", 1351.960, 950.000],
    ["TopMetal1", 1351.960, 1050.000],
    ["TopMetal1", 1351.960, 1150.000],
    ["TopMetal1", 1351.960, 1250.000],
    ["TopMetal1", 1351.960, 1350.000],
    ["TopMetal1", 1351.960, 1450.000],
    ["TopMetal1", 1351.960, 1550.000],
    ["TopMetal1", 1351.960, 1650.000],
    ["TopMetal1", 1351.960, 1750.000],
    ["TopMetal1", 1427.560, 50.000],
    ["TopMetal1", 1427.560, 150.000],
    ["TopMetal1", 1427.560, 250.000],
    ["TopMetal1", 1427.560, 350.000],
    ["TopMetal1", 1427.560, 450.000],
    ["TopMetal1", 1427.560, 550.000],
    ["TopMetal1", 1427.560, 650.000],
    ["TopMetal1", 1427.560, 750.000],
    ["TopMetal1", 1427.560, 850.000],
    ["TopMetal1", 1427.560, 950.000],
    ["TopMetal1", 1427.560, 1050.000],
    ["TopMetal1", 1427.560, 1150.000],
    ["TopMetal1", 1427.560, 1250.000],
    ["TopMetal1", 1427.560, 1350.000],
    ["TopMetal1", 1427.560, 1450.000],
    ["TopMetal1", 1427.560, 1550.000],
    ["TopMetal1", 1427.560, 1650.000],
    ["TopMetal1", 1427.560, 1750.000],
    ["TopMetal1", 1503.160, 50.000],
    ["TopMetal1", 1503.160, 150.000],
    ["TopMetal1", 1503.160, 250.000],
    ["TopMetal1", 1503.160, 350.000],
    ["TopMetal1", 1503.160, 450.000],
    ["TopMetal1", 1503.160, 550.000],
    ["TopMetal1", 1503.160, 650.000],
    ["TopMetal1", 1503.160, 750.000],
    ["TopMetal1", 1503.160, 850.000],
    ["TopMetal1", 1503.160, 950.000],
    ["TopMetal1", 1503.160, 1050.000],
    ["TopMetal1", 1503.160, 1150.000],
    ["TopMetal1", 1503.160, 1250.000],
    ["TopMetal1", 1503.160, 1350.000],
    ["TopMetal1", 1503.160, 1450.000],
    ["TopMetal1", 1503.160, 1550.000],
    ["TopMetal1", 1503.160, 1650.000],
    ["TopMetal1", 1503.160, 1750.000],
    ["TopMetal1", 1578.760, 50.000],
    ["TopMetal1", 1578.760, 150.000],
    ["TopMetal1", 1578.760, 250.000],
    ["TopMetal1", 1578.760, 350.000],
    ["TopMetal1", 1578.760, 450.000],
    ["TopMetal1", 1578.760, 550.000],
    ["TopMetal1", 1578.760, 650.000],
    ["TopMetal1", 1578.760, 750.000],
    ["TopMetal1", 1578.760, 850.000],
    ["TopMetal1", 1578.760, 950.000],
    ["TopMetal1", 1578.760, 1050.000],
    ["TopMetal1", 1578.760, 1150.000],
    ["TopMetal1", 1578.760, 1250.000],
    ["TopMetal1", 1578.760, 1350.000],
    ["TopMetal1", 1578.760, 1450.000],
    ["TopMetal1", 1578.760, 1550.000],
    ["TopMetal1", 1578.760, 1650.000],
    ["TopMetal1", 1578.760, 1750.000],
    ["TopMetal1", 1654.360, 50.000],
    ["TopMetal1", 1654.360, 150.000],
    ["TopMetal1", 1654.360, 250.000],
    ["TopMetal1", 1654.360, 350.000],
    ["TopMetal1", 1654.360, 450.000],
    ["TopMetal1", 1654.360, 550.000],
    ["TopMetal1", 1654.360, 650.000],
    ["TopMetal1", 1654.360, 750.000],
    ["TopMetal1", 1654.360, 850.000],
    ["TopMetal1", 1654.360, 950.000],
    ["TopMetal1", 1654.360, 1050.000],
    ["TopMetal1", 1654.360, 1150.000],
    ["TopMetal1", 1654.360, 1250.000],
    ["TopMetal1", 1654.360, 1350.000],
    ["TopMetal1", 1654.360, 1450.000],
    ["TopMetal1", 1654.360, 1550.000],
    ["TopMetal1", 1654.360, 1650.000],
    ["TopMetal1", 1654.360, 1750.000],
    ["TopMetal1", 1729.960, 50.000],
    ["TopMetal1", 1729.960, 150.000],
    ["TopMetal1", 1729.960, 250.000],
    ["TopMetal1", 1729.960, 350.000],
    ["TopMetal1", 1729.960, 450.000],
    ["TopMetal1", 1729.960, 550.000],
    ["TopMetal1", 1729.960, 650.000],
    ["TopMetal1", 1729.960, 750.000],
    ["TopMetal1", 1729.960, 850.000],
    ["TopMetal1", 1729.960, 950.000],
    ["TopMetal1", 1729.960, 1050.000],
    ["TopMetal1", 1729.960, 1150.000],
    ["TopMetal1", 1729.960, 1250.000],
    ["TopMetal1", 1729.960, 1350.000],
    ["TopMetal1", 1729.960, 1450.000],
    ["TopMetal1", 1729.960, 1550.000],
    ["TopMetal1", 1729.960, 1650.000],
    ["TopMetal1", 1729.960, 1750.000],
    ["TopMetal1", 1805.560, 50.000],
    ["TopMetal1", 1805.560, 150.000],
    ["TopMetal1", 1805.560, 250.000],
    ["TopMetal1", 1805.560, 350.000],
    ["TopMetal1", 1805.560, 450.000],
    ["TopMetal1", 1805.560, 550.000],
    ["TopMetal1", 1805.560, 650.000],
    ["TopMetal1", 1805.560, 750.000],
    ["TopMetal1", 1805.560, 850.000],
    ["TopMetal1", 1805.560, 950.000],
    ["TopMetal1", 1805.560, 1050.000],
    ["TopMetal1", 1805.560, 1150.000],
    ["TopMetal1", 1805.560, 1250.000],
    ["TopMetal1", 1805.560, 1350.000],
    ["TopMetal1", 1805.560, 1450.000],
    ["TopMetal1", 1805.560, 1550.000],
    ["TopMetal1", 1805.560, 1650.000],
    ["TopMetal1", 1805.560, 1750.000],
    ["TopMetal1", 1881.160, 50.000],
    ["TopMetal1", 1881.160, 150.000],
    ["TopMetal1", 1881.160, 250.000],
    ["TopMetal1", 1881.160, 350.000],
    ["TopMetal1", 1881.160, 450.000],
    ["TopMetal1", 1881.160, 550.000],
    ["TopMetal1", 1881.160, 650.000],
    ["TopMetal1", 1881.160, 750.000],
    ["TopMetal1", 1881.160, 850.000],
    ["TopMetal1", 1881.160, 950.000],
    ["TopMetal1", 1881.160, 1050.000],
    ["TopMetal1", 1881.160, 1150.000],
    ["TopMetal1", 1881.160, 1250.000],
    ["TopMetal1", 1881.160, 1350.000],
    ["TopMetal1", 1881.160, 1450.000],
    ["TopMetal1", 1881.160, 1550.000],
    ["TopMetal1", 1881.160, 1650.000],
    ["TopMetal1", 1881.160, 1750.000],
    ["TopMetal1", 1956.760, 50.000],
    ["TopMetal1", 1956.760, 150.000],
    ["TopMetal1", 1956.760, 250.000],
    ["TopMetal1", 1956.760, 350.000],
    ["TopMetal1", 1956.760, 450.000],
    ["TopMetal1", 1956.760, 550.000],
    ["TopMetal1", 1956.760, 650.000],
    ["TopMetal1", 1956.760, 750.000],
    ["TopMetal1", 1956.760, 850.000],
    ["TopMetal1", 1956.760, 950.000],
    ["TopMetal1", 1956.760, 1050.000],
    ["TopMetal1", 1956.760, 1150.000],
    ["TopMetal1", 1956.760, 1250.000],
    ["TopMetal1", 1956.760, 1350.000],
    ["TopMetal1", 1956.760, 1450.000],
    ["TopMetal1", 1956.760, 1550.000],
    ["TopMetal1", 1956.760, 1650.000],
    ["TopMetal1", 1956.760, 1750.000],
    ["TopMetal1", 2032.360, 50.000],
    ["TopMetal1", 2032.360, 150.000],
    ["TopMetal1", 2032.360, 250.000],
    ["TopMetal1", 2032.360, 350.000],
    ["TopMetal1", 2032.360, 450.000],
    ["TopMetal1", 2032.360, 550.000],
    ["TopMetal1", 2032.360, 650.000],
    ["TopMetal1", 2032.360, 750.000],
    ["TopMetal1", 2032.360, 850.000],
    ["TopMetal1", 2032.360, 950.000],
    ["TopMetal1", 2032.360, 1050.000],
    ["TopMetal1", 2032.360, 1150.000],
    ["TopMetal1", 2032.360, 1250.000],
    ["TopMetal1", 2032.360, 1350.000],
    ["TopMetal1", 2032.360, 1450.000],
    ["TopMetal1", 2032.360, 1550.000],
    ["TopMetal1", 2032.360, 1650.000],
    ["TopMetal1", 2032.360, 1750.000],
    ["TopMetal1", 2107.960, 50.000],
    ["TopMetal1", 2107.960, 150.000],
    ["TopMetal1", 2107.960, 250.000],
    ["TopMetal1", 2107.960, 350.000],
    ["TopMetal1", 2107.960, 450.000],
    ["TopMetal1", 2107.960, 550.000],
    ["TopMetal1", 2107.960, 650.000],
    ["TopMetal1", 2107.960, 750.000],
    ["TopMetal1", 2107.960, 850.000],
    ["TopMetal1", 2107.960, 950.000],
    ["TopMetal1", 2107.960, 1050.000],
    ["TopMetal1", 2107.960, 1150.000],
    ["TopMetal1", 2107.960, 1250.000],
    ["TopMetal1", 2107.960, 1350.000],
    ["TopMetal1", 2107.960, 1450.000],
    ["TopMetal1", 2107.960, 1550.000],
    ["TopMetal1", 2107.960, 1650.000],
    ["TopMetal1", 2107.960, 1750.000],
    ["TopMetal1", 2183.560, 50.000],
    ["TopMetal1", 2183.560, 150.000],
    ["TopMetal1", 2183.560, 250.000],
    ["TopMetal1", 2183.560, 350.000],
    ["TopMetal1", 2183.560, 450.000],
    ["TopMetal1", 2183.560, 550.000],
    ["TopMetal1", 2183.560, 650.000],
    ["TopMetal1", 2183.560, 750.000],
    ["TopMetal1", 2183.560, 850.000],
    ["TopMetal1", 2183.560, 950.000],
    ["TopMetal1", 2183.560, 1050.000],
    ["TopMetal1", 2183.560, 1150.000],
    ["TopMetal1", 2183.560, 1250.000],
    ["TopMetal1", 2183.560, 1350.000],
    ["TopMetal1", 2183.560, 1450.000],
    ["TopMetal1", 2183.560, 1550.000],
    ["TopMetal1", 2183.560, 1650.000],
    ["TopMetal1", 2183.560, 1750.000],
    ["TopMetal1", 2259.160, 50.000],
    ["TopMetal1", 2259.160, 150.000],
    ["TopMetal1", 2259.160, 250.000],
    ["TopMetal1", 2259.160, 350.000],
    ["TopMetal1", 2259.160, 450.000],
    ["TopMetal1", 2259.160, 550.000],
    ["TopMetal1", 2259.160, 650.000],
    ["TopMetal1", 2259.160, 750.000],
    ["TopMetal1", 2259.160, 850.000],
    ["TopMetal1", 2259.160, 950.000],
    ["TopMetal1", 2259.160, 1050.000],
    ["TopMetal1", 2334.760, 50.000],
    ["TopMetal1", 2334.760, 150.000],
    ["TopMetal1", 2334.760, 250.000],
    ["TopMetal1", 2334.760, 350.000],
    ["TopMetal1", 2334.760, 450.000],
    ["TopMetal1", 2334.760, 550.000],
    ["TopMetal1", 2334.760, 650.000],
    ["TopMetal1", 2334.760, 750.000],
    ["TopMetal1", 2334.760, 850.000],
    ["TopMetal1", 2334.760, 950.000],
    ["TopMetal1", 2334.760, 1050.000],
    ["TopMetal1", 2410.360, 50.000],
    ["TopMetal1", 2410.360, 150.000],
    ["TopMetal1", 2410.360, 250.000],
    ["TopMetal1", 2410.360, 350.000],
    ["TopMetal1", 2410.360, 450.000],
    ["TopMetal1", 2410.360, 550.000],
    ["TopMetal1", 2410.360, 650.000],
    ["TopMetal1", 2410.360, 750.000],
    ["TopMetal1", 2410.360, 850.000],
    ["TopMetal1", 2410.360, 950.000],
    ["TopMetal1", 2410.360, 1050.000],
    ["TopMetal1", 2485.960, 50.000],
    ["TopMetal1", 2485.960, 150.000],
    ["TopMetal1", 2485.960, 250.000],
    ["TopMetal1", 2485.960, 350.000],
    ["TopMetal1", 2485.960, 450.000],
    ["TopMetal1", 2485.960, 550.000],
    ["TopMetal1", 2485.960, 650.000],
    ["TopMetal1", 2485.960, 750.000],
    ["TopMetal1", 2485.960, 850.000],
    ["TopMetal1", 2485.960, 950.000],
    ["TopMetal1", 2485.960, 1050.000],
    ["TopMetal1", 2561.560, 50.000],
    ["TopMetal1", 2561.560, 150.000],
    ["TopMetal1", 2561.560, 250.000],
    ["TopMetal1", 2561.560, 350.000],
    ["TopMetal1", 2561.560, 450.000],
    ["TopMetal1", 2561.560, 550.000],
    ["TopMetal1", 2561.560, 650.000],
    ["TopMetal1", 2561.560, 750.000],
    ["TopMetal1", 2561.560, 850.000],
    ["TopMetal1", 2561.560, 950.000],
    ["TopMetal1", 2561.560, 1050.000],
    ["TopMetal1", 2637.160, 50.000],
    ["TopMetal1", 2637.160, 150.000],
    ["TopMetal1", 2637.160, 250.000],
    ["TopMetal1", 2637.160, 350.000],
    ["TopMetal1", 2637.160, 450.000],
    ["TopMetal1", 2637.160, 550.000],
    ["TopMetal1", 2637.160, 650.000],
    ["TopMetal1", 2637.160, 750.000],
    ["TopMetal1", 2637.160, 850.000],
    ["TopMetal1", 2637.160, 950.000],
    ["TopMetal1", 2637.160, 1050.000],
    ["TopMetal1", 2712.760, 50.000],
    ["TopMetal1", 2712.760, 150.000],
    ["TopMetal1", 2712.760, 250.000],
    ["TopMetal1", 2712.760, 350.000],
    ["TopMetal1", 2712.760, 450.000],
    ["TopMetal1", 2712.760, 550.000],
    ["TopMetal1", 2712.760, 650.000],
    ["TopMetal1", 2712.760, 750.000],
    ["TopMetal1", 2712.760, 850.000],
    ["TopMetal1", 2712.760, 950.000],
    ["TopMetal1", 2712.760, 1050.000],
    ["TopMetal1", 2788.360, 50.000],
    ["TopMetal1", 2788.360, 150.000],
    ["TopMetal1", 2788.360, 250.000],
    ["TopMetal1", 2788.360, 350.000],
    ["TopMetal1", 2788.360, 450.000],
    ["TopMetal1", 2788.360, 550.000],
    ["TopMetal1", 2788.360, 650.000],
    ["TopMetal1", 2788.360, 750.000],
    ["TopMetal1", 2788.360, 850.000],
    ["TopMetal1", 2788.360, 950.000],
    ["TopMetal1", 2788.360, 1050.000],
    ["TopMetal1", 2863.960, 50.000],
    ["TopMetal1", 2863.960, 150.000],
    ["TopMetal1", 2863.960, 250.000],
    ["TopMetal1", 2863.960, 350.000],
    ["TopMetal1", 2863.960, 450.000],
    ["TopMetal1", 2863.960, 550.000],
    ["TopMetal1", 2863.960, 650.000],
    ["TopMetal1", 2863.960, 750.000],
    ["TopMetal1", 2863.960, 850.000],
    ["TopMetal1", 2863.960, 950.000],
    ["TopMetal1", 2863.960, 1050.000],
]
sources.VSS = [
    ["TopMetal1", 28.960, 100.000],
    ["TopMetal1", 28.960, 200.000],
    ["TopMetal1", 28.960, 300.000],
    ["TopMetal1", 28.960, 400.000],
    ["TopMetal1", 28.960, 500.000],
    ["TopMetal1", 28.960, 600.000],
    ["TopMetal1", 28.960, 700.000],
    ["TopMetal1", 28.960, 800.000],
    ["TopMetal1", 28.960, 900.000],
    ["TopMetal1", 28.960, 1000.000],
    ["TopMetal1", 28.960, 1100.000],
    ["TopMetal1", 28.960, 1200.000],
    ["TopMetal1", 28.960, 1300.000],
    ["TopMetal1", 28.960, 1400.000],
    ["TopMetal1", 28.960, 1500.000],
    ["TopMetal1", 28.960, 1600.000],
    ["TopMetal1", 28.960, 1700.000],
    ["TopMetal1", 28.960, 1800.000],
    ["TopMetal1", 104.560, 100.000],
    ["TopMetal1", 104.560, 200.000],
    ["TopMetal1", 104.560, 300.000],
    ["TopMetal1", 104.560, 400.000],
    ["TopMetal1", 104.560, 500.000],
    ["TopMetal1", 104.560, 600.000],
    ["TopMetal1", 104.560, 700.000],
    ["TopMetal1", 104.560, 800.000],
    ["TopMetal1", 104.560, 900.000],
    ["TopMetal1", 104.560, 1000.000],
    ["TopMetal1", 104.560, 1100.000],
    ["TopMetal1", 104.560, 1200.000],
    ["TopMetal1", 104.560, 1300.000],
    ["TopMetal1", 104.560, 1400.000],
    ["TopMetal1", 104.560, 1500.000],
    ["TopMetal1", 104.560, 1600.000],
    ["TopMetal1", 104.560, 1700.000],
    ["TopMetal1", 104.560, 1800.000],
    ["TopMetal1", 180.160, 100.000],
    ["TopMetal1", 180.160, 200.000],
    ["TopMetal1", 180.160, 300.000],
    ["TopMetal1", 180.160, 400.000],
    ["TopMetal1", 180.160, 500.000],
    ["TopMetal1", 180.160, 600.000],
    ["TopMetal1", 180.160, 700.000],
    ["TopMetal1", 180.160, 800.000],
    ["TopMetal1", 180.160, 900.000],
    ["TopMetal1", 180.160, 1000.000],
    ["TopMetal1", 180.160, 1100.000],
    ["TopMetal1", 180.160, 1200.000],
    ["TopMetal1", 180.160, 1300.000],
    ["TopMetal1", 180.160, 1400.000],
    ["TopMetal1", 180.160, 1500.000],
    ["TopMetal1", 180.160, 1600.000],
    ["TopMetal1", 180.160, 1700.000],
    ["TopMetal1", 180.160, 1800.000],
    ["TopMetal1", 255.760, 100.000],
    ["TopMetal1", 255.760, 200.000],
    ["TopMetal1", 255.760, 300.000],
    ["TopMetal1", 255.760, 400.000],
    ["TopMetal1", 255.760, 500.000],
    ["TopMetal1", 255.760, 600.000],
    ["TopMetal1", 255.760, 700.000],
    ["TopMetal1", 255.760, 800.000],
    ["TopMetal1", 255.760, 900.000],
    ["TopMetal1", 255.760, 1000.000],
    ["TopMetal1", 255.760, 1100.000],
    ["TopMetal1", 255.760, 1200.000],
    ["TopMetal1", 255.760, 1300.000],
    ["TopMetal1", 255.760, 1400.000],
    ["TopMetal1", 255.760, 1500.000],
    ["TopMetal1", 255.760, 1600.000],
    ["TopMetal1", 255.760, 1700.000],
    ["TopMetal1", 255.760, 1800.000],
    ["TopMetal1", 331.360, 100.000],
    ["TopMetal1", 331.360, 200.000],
    ["TopMetal1", 331.360, 300.000],
    ["TopMetal1", 331.360, 400.000],
    ["TopMetal1", 331.360, 500.000],
    ["TopMetal1", 331.360, 600.000],
    ["TopMetal1", 331.360, 700.000],
    ["TopMetal1", 331.360, 800.000],
    ["TopMetal1", 331.360, 900.000],
    ["TopMetal1", 331.360, 1000.000],
    ["TopMetal1", 331.360, 1100.000],
    ["TopMetal1", 331.360, 1200.000],
    ["TopMetal1", 331.360, 1300.000],
    ["TopMetal1", 331.360, 1400.000],
    ["TopMetal1", 331.360, 1500.000],
    ["TopMetal1", 331.360, 1600.000],
    ["TopMetal1", 331.360, 1700.000],
    ["TopMetal1", 331.360, 1800.000],
    ["TopMetal1", 406.960, 100.000],
    ["TopMetal1", 406.960, 200.000],
    ["TopMetal1", 406.960, 300.000],
    ["TopMetal1", 406.960, 400.000],
    ["TopMetal1", 406.960, 500.000],
    ["TopMetal1", 406.960, 600.000],
    ["TopMetal1", 406.960, 700.000],
    ["TopMetal1", 406.960, 800.000],
    ["TopMetal1", 406.960, 900.000],
    ["TopMetal1", 406.960, 1000.000],
    ["TopMetal1", 406.960, 1100.000],
    ["TopMetal1", 406.960, 1200.000],
    ["TopMetal1", 406.960, 1300.000],
    ["TopMetal1", 406.960, 1400.000],
    ["TopMetal1", 406.960, 1500.000],
    ["TopMetal1", 406.960, 1600.000],
    ["TopMetal1", 406.960, 1700.000],
    ["TopMetal1", 406.960, 1800.000],
    ["TopMetal1", 482.560, 100.000],
    ["TopMetal1", 482.560, 200.000],
    ["TopMetal1", 482.560, 300.000],
    ["TopMetal1", 482.560, 400.000],
    ["TopMetal1", 482.560, 500.000],
    ["TopMetal1", 482.560, 600.000],
    ["TopMetal1", 482.560, 700.000],
    ["TopMetal1", 482.560, 800.000],
    ["TopMetal1", 482.560, 900.000],
    ["TopMetal1", 482.560, 1000.000],
    ["TopMetal1", 482.560, 1100.000],
    ["TopMetal1", 482.560, 1200.000],
    ["TopMetal1", 482.560, 1300.000],
    ["TopMetal1", 482.560, 1400.000],
    ["TopMetal1", 482.560, 1500.000],
    ["TopMetal1", 482.560, 1600.000],
    ["TopMetal1", 482.560, 1700.000],
    ["TopMetal1", 482.560, 1800.000],
    ["TopMetal1", 558.160, 100.000],
    ["TopMetal1", 558.160, 200.000],
    ["TopMetal1", 558.160, 300.000],
    ["TopMetal1", 558.160, 400.000],
    ["TopMetal1", 558.160, 500.000],
    ["TopMetal1", 558.160, 600.000],
    ["TopMetal1", 558.160, 700.000],
    ["TopMetal1", 558.160, 800.000],
    ["TopMetal1", 558.160, 900.000],
    ["TopMetal1", 558.160, 1000.000],
    ["TopMetal1", 558.160, 1100.000],
    ["TopMetal1", 558.160, 1200.000],
    ["TopMetal1", 558.160, 1300.000],
    ["TopMetal1", 558.160, 1400.000],
    ["TopMetal1", 558.160, 1500.000],
    ["TopMetal1", 558.160, 1600.000],
    ["TopMetal1", 558.160, 1700.000],
    ["TopMetal1", 558.160, 1800.000],
    ["TopMetal1", 633.760, 100.000],
    ["TopMetal1", 633.760, 200.000],
    ["TopMetal1", 633.760, 300.000],
    ["TopMetal1", 633.760, 400.000],
    ["TopMetal1", 633.760, 500.000],
    ["TopMetal1", 633.760, 600.000],
    ["TopMetal1", 633.760, 700.000],
    ["TopMetal1", 633.760, 800.000],
    ["TopMetal1", 633.760, 900.000],
    ["TopMetal1", 633.760, 1000.000],
    ["TopMetal1", 633.760, 1100.000],
    ["TopMetal1", 633.760, 1200.000],
    ["TopMetal1", 633.760, 1300.000],
    ["TopMetal1", 633.760, 1400.000],
    ["TopMetal1", 633.760, 1500.000],
    ["TopMetal1", 633.760, 1600.000],
    ["TopMetal1", 633.760, 1700.000],
    ["TopMetal1", 633.760, 1800.000],
    ["TopMetal1", 709.360, 100.000],
    ["TopMetal1", 709.360, 200.000],
    ["TopMetal1", 709.360, 300.000],
    ["TopMetal1", 709.360, 400.000],
    ["TopMetal1", 709.360, 500.000],
    ["TopMetal1", 709.360, 600.000],
    ["TopMetal1", 709.360, 700.000],
    ["TopMetal1", 709.360, 800.000],
    ["TopMetal1", 709.360, 900.000],
    ["TopMetal1", 709.360, 1000.000],
    ["TopMetal1", 709.360, 1100.000],
    ["TopMetal1", 709.360, 1200.000],
    ["TopMetal1", 709.360, 1300.000],
    ["TopMetal1", 709.360, 1400.000],
    ["TopMetal1", 709.360, 1500.000],
    ["TopMetal1", 709.360, 1600.000],
    ["TopMetal1", 709.360, 1700.000],
    ["TopMetal1", 709.360, 1800.000],
    ["TopMetal1", 784.960, 100.000],
    ["TopMetal1", 784.960, 200.000],
    ["TopMetal1", 784.960, 300.000],
    ["TopMetal1", 784.960, 400.000],
    ["TopMetal1", 784.960, 500.000],
    ["TopMetal1", 784.960, 600.000],
    ["TopMetal1", 784.960, 700.000],
    ["TopMetal1", 784.960, 800.000],
    ["TopMetal1", 784.960, 900.000],
    ["TopMetal1", 784.960, 1000.000],
    ["TopMetal1", 784.960, 1100.000],
    ["TopMetal1", 784.960, 1200.000],
    ["TopMetal1", 784.960, 1300.000],
    ["TopMetal1", 784.960, 1400.000],
    ["TopMetal1", 784.960, 1500.000],
    ["TopMetal1", 784.960, 1600.000],
    ["TopMetal1", 784.960, 1700.000],
    ["TopMetal1", 784.960, 1800.000],
    ["TopMetal1", 860.560, 100.000],
    ["TopMetal1", 860.560, 200.000],
    ["TopMetal1", 860.560, 300.000],
    ["TopMetal1", 860.560, 400.000],
    ["TopMetal1", 860.560, 500.000],
    ["TopMetal1", 860.560, 600.000],
    ["TopMetal1", 860.560, 700.000],
    ["TopMetal1", 860.560, 800.000],
    ["TopMetal1", 860.560, 900.000],
    ["TopMetal1", 860.560, 1000.000],
    ["TopMetal1", 860.560, 1100.000],
    ["TopMetal1", 860.560, 1200.000],
    ["TopMetal1", 860.560, 1300.000],
    ["TopMetal1", 860.560, 1400.000],
    ["TopMetal1", 860.560, 1500.000],
    ["TopMetal1", 860.560, 1600.000],
    ["TopMetal1", 860.560, 1700.000],
    ["TopMetal1", 860.560, 1800.000],
    ["TopMetal1", 936.160, 100.000],
    ["TopMetal1", 936.160, 200.000],
    ["TopMetal1", 936.160, 300.000],
    ["TopMetal1", 936.160, 400.000],
    ["TopMetal1", 936.160, 500.000],
    ["TopMetal1", 936.160, 600.000],
    ["TopMetal1", 936.160, 700.000],
    ["TopMetal1", 936.160, 800.000],
    ["TopMetal1", 936.160, 900.000],
    ["TopMetal1", 936.160, 1000.000],
    ["TopMetal1", 936.160, 1100.000],
    ["TopMetal1", 936.160, 1200.000],
    ["TopMetal1", 936.160, 1300.000],
    ["TopMetal1", 936.160, 1400.000],
    ["TopMetal1", 936.160, 1500.000],
    ["TopMetal1", 936.160, 1600.000],
    ["TopMetal1", 936.160, 1700.000],
    ["TopMetal1", 936.160, 1800.000],
    ["TopMetal1", 1011.760, 100.000],
    ["TopMetal1", 1011.760, 200.000],
    ["TopMetal1", 1011.760, 300.000],
    ["TopMetal1", 1011.760, 400.000],
    ["TopMetal1", 1011.760, 500.000],
    ["TopMetal1", 1011.760, 600.000],
    ["TopMetal1", 1011.760, 700.000],
    ["TopMetal1", 1011.760, 800.000],
    ["TopMetal1", 1011.760, 900.000],
    ["TopMetal1", 1011.760, 1000.000],
    ["TopMetal1", 1011.760, 1100.000],
    ["TopMetal1", 1011.760, 1200.000],
    ["TopMetal1", 1011.760, 1300.000],
    ["TopMetal1", 1011.760, 1400.000],
    ["TopMetal1", 1011.760, 1500.000],
    ["TopMetal1", 1011.760, 1600.000],
    ["TopMetal1", 1011.760, 1700.000],
    ["TopMetal1", 1011.760, 1800.000],
    ["TopMetal1", 1087.360, 100.000],
    ["TopMetal1", 1087.360, 200.000],
    ["TopMetal1", 1087.360, 300.000],
    ["TopMetal1", 1087.360, 400.000],
    ["TopMetal1", 1087.360, 500.000],
    ["TopMetal1", 1087.360, 600.000],
    ["TopMetal1", 1087.360, 700.000],
    ["TopMetal1", 1087.360, 800.000],
    ["TopMetal1", 1087.360, 900.000],
    ["TopMetal1", 1087.360, 1000.000],
    ["TopMetal1", 1087.360, 1100.000],
    ["TopMetal1", 1087.360, 1200.000],
    ["TopMetal1", 1087.360, 1300.000],
    ["TopMetal1", 1087.360, 1400.000],
    ["TopMetal1", 1087.360, 1500.000],
    ["TopMetal1", 1087.360, 1600.000],
    ["TopMetal1", 1087.360, 1700.000],
    ["TopMetal1", 1087.360, 1800.000],
    ["TopMetal1", 1162.960, 100.000],
    ["TopMetal1", 1162.960, 200.000],
    ["TopMetal1", 1162.960, 300.000],
    ["TopMetal1", 1162.960, 400.000],
    ["TopMetal1", 1162.960, 500.000],
    ["TopMetal1", 1162.960, 600.000],
    ["TopMetal1", 1162.960, 700.000],
    ["TopMetal1", 1162.960, 800.000],
    ["TopMetal1", 1162.960, 900.000],
    ["TopMetal1", 1162.960, 1000.000],
    ["TopMetal1", 1162.960, 1100.000],
    ["TopMetal1", 1162.960, 1200.000],
    ["TopMetal1", 1162.960, 1300.000],
    ["TopMetal1", 1162.960, 1400.000],
    ["TopMetal1", 1162.960, 1500.000],
    ["TopMetal1", 1162.960, 1600.000],
    ["TopMetal1", 1162.960, 1700.000],
    ["TopMetal1", 1162.960, 1800.000],
    ["TopMetal1", 1238.560, 100.000],
    ["TopMetal1", 1238.560, 200.000],
    ["TopMetal1", 1238.560, 300.000],
    ["TopMetal1", 1238.560, 400.000],
    ["TopMetal1", 1238.560, 500.000],
    ["TopMetal1", 1238.560, 600.000],
    ["TopMetal1", 1238.560, 700.000],
    ["TopMetal1", 1238.560, 800.000],
    ["TopMetal1", 1238.560, 900.000],
    ["TopMetal1", 1238.560, 1000.000],
    ["TopMetal1", 1238.560, 1100.000],
    ["TopMetal1", 1238.560, 1200.000],
    ["TopMetal1", 1238.560, 1300.000],
    ["TopMetal1", 1238.560, 1400.000],
    ["TopMetal1", 1238.560, 1500.000],
    ["TopMetal1", 1238.560, 1600.000],
    ["TopMetal1", 1238.560, 1700.000],
    ["TopMetal1", 1238.560, 1800.000],
    ["TopMetal1", 1314.160, 100.000],
    ["TopMetal1", 1314.160, 200.000],
    ["TopMetal1", 1314.160, 300.000],
    ["TopMetal1", 1314.160, 400.000],
    ["TopMetal1", 1314.160, 500.000],
    ["TopMetal1", 1314.160, 600.000],
    ["TopMetal1", 1314.160, 700.000],
    ["TopMetal1", 1314.160, 800.000],
    ["TopMetal1", 1314.160, 900.000],
    ["TopMetal1", 1314.160, 1000.000],
    ["TopMetal1", 1314.160, 1100.000],
    ["TopMetal1", 1314.160, 1200.000],
    ["TopMetal1", 1314.160, 1300.000],
    ["TopMetal1", 1314.160, 1400.000],
    ["TopMetal1", 1314.160, 1500.000],
    ["TopMetal1", 1314.160, 1600.000],
    ["TopMetal1", 1314.160, 1700.000],
    ["TopMetal1", 1314.160, 1800.000],
    ["TopMetal1", 1389.760, 100.000],
    ["TopMetal1", 1389.760, 200.000],
    ["TopMetal1", 1389.760, 300.000],
    ["TopMetal1", 1389.760, 400.000],
    ["TopMetal1", 1389.760, 500.000],
    ["TopMetal1", 1389.760, 600.000],
    ["TopMetal1", 1389.760, 700.000],
    ["TopMetal1", 1389.760, 800.000],
    ["TopMetal1", 1389.760, 900.000],
    ["TopMetal1", 1389.760, 1000.000],
    ["TopMetal1", 1389.760, 1100.000],
    ["TopMetal1", 1389.760, 1200.000],
    ["TopMetal1", 1389.760, 1300.000],
    ["TopMetal1", 1389.760, 1400.000],
    ["TopMetal1", 1389.760, 1500.000],
    ["TopMetal1", 1389.760, 1600.000],
    ["TopMetal1", 1389.760, 1700.000],
    ["TopMetal1", 1389.760, 1800.000],
    ["TopMetal1", 1465.360, 100.000],
    ["TopMetal1", 1465.360, 200.000],
    ["TopMetal1", 1465.360, 300.000],
    ["TopMetal1", 1465.360, 400.000],
    ["TopMetal1", 1465.360, 500.000],
    ["TopMetal1", 1465.360, 600.000],
    ["TopMetal1", 1465.360, 700.000],
    ["TopMetal1", 1465.360, 800.000],
    ["TopMetal1", 1465.360, 900.000],
    ["TopMetal1", 1465.360, 1000.000],
    ["TopMetal1", 1465.360, 1100.000],
    ["TopMetal1", 1465.360, 1200.000],
    ["TopMetal1", 1465.360, 1300.000],
    ["TopMetal1", 1465.360, 1400.000],
    ["TopMetal1", 1465.360, 1500.000],
    ["TopMetal1", 1465.360, 1600.000],
    ["TopMetal1", 1465.360, 1700.000],
    ["TopMetal1", 1465.360, 1800.000],
    ["TopMetal1", 1540.960, 100.000],
    ["TopMetal1", 1540.960, 200.000],
    ["TopMetal1", 1540.960, 300.000],
    ["TopMetal1", 1540.960, 400.000],
    ["TopMetal1", 1540.960, 500.000],
    ["TopMetal1", 1540.960, 600.000],
    ["TopMetal1", 1540.960, 700.000],
    ["TopMetal1", 1540.960, 800.000],
    ["TopMetal1", 1540.960, 900.000],
    ["TopMetal1", 1540.960, 1000.000],
    ["TopMetal1", 1540.960, 1100.000],
    ["TopMetal1", 1540.960, 1200.000],
    ["TopMetal1", 1540.960, 1300.000],
    ["TopMetal1", 1540.960, 1400.000],
    ["TopMetal1", 1540.960, 1500.000],
    ["TopMetal1", 1540.960, 1600.000],
    ["TopMetal1", 1540.960, 1700.000],
    ["TopMetal1", 1540.960, 1800.000],
    ["TopMetal1", 1616.560, 100.000],
    ["TopMetal1", 1616.560, 200.000],
    ["TopMetal1", 1616.560, 300.000],
    ["TopMetal1", 1616.560, 400.000],
    ["TopMetal1", 1616.560, 500.000],
    ["TopMetal1", 1616.560, 600.000],
    ["TopMetal1", 1616.560, 700.000],
    ["TopMetal1", 1616.560, 800.000],
    ["TopMetal1", 1616.560, 900.000],
    ["TopMetal1", 1616.560, 1000.000],
    ["TopMetal1", 1616.560, 1100.000],
    ["TopMetal1", 1616.560, 1200.000],
    ["TopMetal1", 1616.560, 1300.000],
    ["TopMetal1", 1616.560, 1400.000],
    ["TopMetal1", 1616.560, 1500.000],
    ["TopMetal1", 1616.560, 1600.000],
    ["TopMetal1", 1616.560, 1700.000],
    ["TopMetal1", 1616.560, 1800.000],
    ["TopMetal1", 1692.160, 100.000],
    ["TopMetal1", 1692.160, 200.000],
    ["TopMetal1", 1692.160, 300.000],
    ["TopMetal1", 1692.160, 400.000],
    ["TopMetal1", 1692.160, 500.000],
    ["TopMetal1", 1692.160, 600.000],
    ["TopMetal1", 1692.160, 700.000],
    ["TopMetal1", 1692.160, 800.000],
    ["TopMetal1", 1692.160, 900.000],
    ["TopMetal1", 1692.160, 1000.000],
    ["TopMetal1", 1692.160, 1100.000],
    ["TopMetal1", 1692.160, 1200.000],
    ["TopMetal1", 1692.160, 1300.000],
    ["TopMetal1", 1692.160, 1400.000],
    ["TopMetal1", 1692.160, 1500.000],
    ["TopMetal1", 1692.160, 1600.000],
    ["TopMetal1", 1692.160, 1700.000],
    ["TopMetal1", 1692.160, 1800.000],
    ["TopMetal1", 1767.760, 100.000],
    ["TopMetal1", 1767.760, 200.000],
    ["TopMetal1", 1767.760, 300.000],
    ["TopMetal1", 1767.760, 400.000],
    ["TopMetal1", 1767.760, 500.000],
    ["TopMetal1", 1767.760, 600.000],
    ["TopMetal1", 1767.760, 700.000],
    ["TopMetal1", 1767.760, 800.000],
    ["TopMetal1", 1767.760, 900.000],
    ["TopMetal1", 1767.760, 1000.000],
    ["TopMetal1", 1767.760, 1100.000],
    ["TopMetal1", 1767.760, 1200.000],
    ["TopMetal1", 1767.760, 1300.000],
    ["TopMetal1", 1767.760, 1400.000],
    ["TopMetal1", 1767.760, 1500.000],
    ["TopMetal1", 1767.760, 1600.000],
    ["TopMetal1", 1767.760, 1700.000],
    ["TopMetal1", 1767.760, 1800.000],
    ["TopMetal1", 1843.360, 100.000],
    ["TopMetal1", 1843.360, 200.000],
    ["TopMetal1", 1843.360, 300.000],
    ["TopMetal1", 1843.360, 400.000],
    ["TopMetal1", 1843.360, 500.000],
    ["TopMetal1", 1843.360, 600.000],
    ["TopMetal1", 1843.360, 700.000],
    ["TopMetal1", 1843.360, 800.000],
    ["TopMetal1", 1843.360, 900.000],
    ["TopMetal1", 1843.360, 1000.000],
    ["TopMetal1", 1843.360, 1100.000],
    ["TopMetal1", 1843.360, 1200.000],
    ["TopMetal1", 1843.360, 1300.000],
    ["TopMetal1", 1843.360, 1400.000],
    ["TopMetal1", 1843.360, 1500.000],
    ["TopMetal1", 1843.360, 1600.000],
    ["TopMetal1", 1843.360, 1700.000],
    ["TopMetal1", 1843.360, 1800.000],
    ["TopMetal1", 1918.960, 100.000],
    ["TopMetal1", 1918.960, 200.000],
    ["TopMetal1", 1918.960, 300.000],
    ["TopMetal1", 1918.960, 400.000],
    ["TopMetal1", 1918.960, 500.000],
    ["TopMetal1", 1918.960, 600.000],
    ["TopMetal1", 1918.960, 700.000],
    ["TopMetal1", 1918.960, 800.000],
    ["TopMetal1", 1918.960, 900.000],
    ["TopMetal1", 1918.960, 1000.000],
    ["TopMetal1", 1918.960, 1100.000],
    ["TopMetal1", 1918.960, 1200.000],
    ["TopMetal1", 1918.960, 1300.000],
    ["TopMetal1", 1918.960, 1400.000],
    ["TopMetal1", 1918.960, 1500.000],
    ["TopMetal1", 1918.960, 1600.000],
    ["TopMetal1", 1918.960, 1700.000],
    ["TopMetal1", 1918.960, 1800.000],
    ["TopMetal1", 1994.560, 100.000],
    ["TopMetal1", 1994.560, 200.000],
    ["TopMetal1", 1994.560, 300.000],
    ["TopMetal1", 1994.560, 400.000],
    ["TopMetal1", 1994.560, 500.000],
    ["TopMetal1", 1994.560, 600.000],
    ["TopMetal1", 1994.560, 700.000],
    ["TopMetal1", 1994.560, 800.000],
    ["TopMetal1", 1994.560, 900.000],
    ["TopMetal1", 1994.560, 1000.000],
    ["TopMetal1", 1994.560, 1100.000],
    ["TopMetal1", 1994.560, 1200.000],
    ["TopMetal1", 1994.560, 1300.000],
    ["TopMetal1", 1994.560, 1400.000],
    ["TopMetal1", 1994.560, 1500.000],
    ["TopMetal1", 1994.560, 1600.000],
    ["TopMetal1", 1994.560, 1700.000],
    ["TopMetal1", 1994.560, 1800.000],
    ["TopMetal1", 2070.160, 100.000],
    ["TopMetal1", 2070.160, 200.000],
    ["TopMetal1", 2070.160, 300.000],
    ["TopMetal1", 2070.160, 400.000],
    ["TopMetal1", 2070.160, 500.000],
    ["TopMetal1", 2070.160, 600.000],
    ["TopMetal1", 2070.160, 700.000],
    ["TopMetal1", 2070.160, 800.000],
    ["TopMetal1", 2070.160, 900.000],
    ["TopMetal1", 2070.160, 1000.000],
    ["TopMetal1", 2070.160, 1100.000],
    ["TopMetal1", 2070.160, 1200.000],
    ["TopMetal1", 2070.160, 1300.000],
    ["TopMetal1", 2070.160, 1400.000],
    ["TopMetal1", 2070.160, 1500.000],
    ["TopMetal1", 2070.160, 1600.000],
    ["TopMetal1", 2070.160, 1700.000],
    ["TopMetal1", 2070.160, 1800.000],
    ["TopMetal1", 2145.760, 100.000],
    ["TopMetal1", 2145.760, 200.000],
    ["TopMetal1", 2145.760, 300.000],
    ["TopMetal1", 2145.760, 400.000],
    ["TopMetal1", 2145.760, 500.000],
    ["TopMetal1", 2145.760, 600.000],
    ["TopMetal1", 2145.760, 700.000],
    ["TopMetal1", 2145.760, 800.000],
    ["TopMetal1", 2145.760, 900.000],
    ["TopMetal1", 2145.760, 1000.000],
    ["TopMetal1", 2145.760, 1100.000],
    ["TopMetal1", 2145.760, 1200.000],
    ["TopMetal1", 2145.760, 1300.000],
    ["TopMetal1", 2145.760, 1400.000],
    ["TopMetal1", 2145.760, 1500.000],
    ["TopMetal1", 2145.760, 1600.000],
    ["TopMetal1", 2145.760, 1700.000],
    ["TopMetal1", 2145.760, 1800.000],
    ["TopMetal1", 2169.920, 1700.000],
    ["TopMetal1", 2169.920, 1800.000],
    ["TopMetal1", 2221.360, 100.000],
    ["TopMetal1", 2221.360, 200.000],
    ["TopMetal1", 2221.360, 300.000],
    ["TopMetal1", 2221.360, 400.000],
    ["TopMetal1", 2221.360, 500.000],
    ["TopMetal1", 2221.360, 600.000],
    ["TopMetal1", 2221.360, 700.000],
    ["TopMetal1", 2221.360, 800.000],
    ["TopMetal1", 2221.360, 900.000],
    ["TopMetal1", 2221.360, 1000.000],
    ["TopMetal1", 2221.360, 1100.000],
    ["TopMetal1", 2296.960, 100.000],
    ["TopMetal1", 2296.960, 200.000],
    ["TopMetal1", 2296.960, 300.000],
    ["TopMetal1", 2296.960, 400.000],
    ["TopMetal1", 2296.960, 500.000],
    ["TopMetal1", 2296.960, 600.000],
    ["TopMetal1", 2296.960, 700.000],
    ["TopMetal1", 2296.960, 800.000],
    ["TopMetal1", 2296.960, 900.000],
    ["TopMetal1", 2296.960, 1000.000],
    ["TopMetal1", 2296.960, 1100.000],
    ["TopMetal1", 2372.560, 100.000],
    ["TopMetal1", 2372.560, 200.000],
    ["TopMetal1", 2372.560, 300.000],
    ["TopMetal1", 2372.560, 400.000],
    ["TopMetal1", 2372.560, 500.000],
    ["TopMetal1", 2372.560, 600.000],
    ["TopMetal1", 2372.560, 700.000],
    ["TopMetal1", 2372.560, 800.000],
    ["TopMetal1", 2372.560, 900.000],
    ["TopMetal1", 2372.560, 1000.000],
    ["TopMetal1", 2372.560, 1100.000],
    ["TopMetal1", 2448.160, 100.000],
    ["TopMetal1", 2448.160, 200.000],
    ["TopMetal1", 2448.160, 300.000],
    ["TopMetal1", 2448.160, 400.000],
    ["TopMetal1", 2448.160, 500.000],
    ["TopMetal1", 2448.160, 600.000],
    ["TopMetal1", 2448.160, 700.000],
    ["TopMetal1", 2448.160, 800.000],
    ["TopMetal1", 2448.160, 900.000],
    ["TopMetal1", 2448.160, 1000.000],
    ["TopMetal1", 2448.160, 1100.000],
    ["TopMetal1", 2523.760, 100.000],
    ["TopMetal1", 2523.760, 200.000],
    ["TopMetal1", 2523.760, 300.000],
    ["TopMetal1", 2523.760, 400.000],
    ["TopMetal1", 2523.760, 500.000],
    ["TopMetal1", 2523.760, 600.000],
    ["TopMetal1", 2523.760, 700.000],
    ["TopMetal1", 2523.760, 800.000],
    ["TopMetal1", 2523.760, 900.000],
    ["TopMetal1", 2523.760, 1000.000],
    ["TopMetal1", 2523.760, 1100.000],
    ["TopMetal1", 2599.360, 100.000],
    ["TopMetal1", 2599.360, 200.000],
    ["TopMetal1", 2599.360, 300.000],
    ["TopMetal1", 2599.360, 400.000],
    ["TopMetal1", 2599.360, 500.000],
    ["TopMetal1", 2599.360, 600.000],
    ["TopMetal1", 2599.360, 700.000],
    ["TopMetal1", 2599.360, 800.000],
    ["TopMetal1", 2599.360, 900.000],
    ["TopMetal1", 2599.360, 1000.000],
    ["TopMetal1", 2599.360, 1100.000],
    ["TopMetal1", 2674.960, 100.000],
    ["TopMetal1", 2674.960, 200.000],
    ["TopMetal1", 2674.960, 300.000],
    ["TopMetal1", 2674.960, 400.000],
    ["TopMetal1", 2674.960, 500.000],
    ["TopMetal1", 2674.960, 600.000],
    ["TopMetal1", 2674.960, 700.000],
    ["TopMetal1", 2674.960, 800.000],
    ["TopMetal1", 2674.960, 900.000],
    ["TopMetal1", 2674.960, 1000.000],
    ["TopMetal1", 2674.960, 1100.000],
    ["TopMetal1", 2750.560, 100.000],
    ["TopMetal1", 2750.560, 200.000],
    ["TopMetal1", 2750.560, 300.000],
    ["TopMetal1", 2750.560, 400.000],
    ["TopMetal1", 2750.560, 500.000],
    ["TopMetal1", 2750.560, 600.000],
    ["TopMetal1", 2750.560, 700.000],
    ["TopMetal1", 2750.560, 800.000],
    ["TopMetal1", 2750.560, 900.000],
    ["TopMetal1", 2750.560, 1000.000],
    ["TopMetal1", 2750.560, 1100.000],
    ["TopMetal1", 2826.160, 100.000],
    ["TopMetal1", 2826.160, 200.000],
    ["TopMetal1", 2826.160, 300.000],
    ["TopMetal1", 2826.160, 400.000],
    ["TopMetal1", 2826.160, 500.000],
    ["TopMetal1", 2826.160, 600.000],
    ["TopMetal1", 2826.160, 700.000],
    ["TopMetal1", 2826.160, 800.000],
    ["TopMetal1", 2826.160, 900.000],
    ["TopMetal1", 2826.160, 1000.000],
    ["TopMetal1", 2826.160, 1100.000],
    ["TopMetal1", 2901.760, 100.000],
    ["TopMetal1", 2901.760, 200.000],
    ["TopMetal1", 2901.760, 300.000],
    ["TopMetal1", 2901.760, 400.000],
    ["TopMetal1", 2901.760, 500.000],
    ["TopMetal1", 2901.760, 600.000],
    ["TopMetal1", 2901.760, 700.000],
    ["TopMetal1", 2901.760, 800.000],
    ["TopMetal1", 2901.760, 900.000],
    ["TopMetal1", 2901.760, 1000.000],
    ["TopMetal1", 2901.760, 1100.000],
]
