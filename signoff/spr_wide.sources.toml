# ==============================================================================
# spr_wide.sources.toml: chip-grid feed points, generated
# ==============================================================================

# Written by scripts/chip_grid.py from the final DEF; do not edit. A TopMetal2
# grid of 2.2 um straps at a 75.6 um pitch, VDD from 13.6 um and VSS half a
# pitch above, feeds each TopMetal1 strap where the two cross.
[power]
sources.VDD = [
    ["TopMetal1", 60.080, 14.700],
    ["TopMetal1", 60.080, 90.300],
    ["TopMetal1", 60.080, 165.900],
    ["TopMetal1", 60.080, 241.500],
    ["TopMetal1", 60.080, 317.100],
    ["TopMetal1", 60.080, 392.700],
    ["TopMetal1", 60.080, 468.300],
    ["TopMetal1", 60.080, 543.900],
    ["TopMetal1", 60.080, 619.500],
    ["TopMetal1", 60.080, 695.100],
    ["TopMetal1", 60.080, 770.700],
    ["TopMetal1", 60.080, 846.300],
    ["TopMetal1", 60.080, 921.900],
    ["TopMetal1", 60.080, 997.500],
    ["TopMetal1", 60.080, 1073.100],
    ["TopMetal1", 60.080, 1148.700],
    ["TopMetal1", 160.880, 14.700],
    ["TopMetal1", 160.880, 90.300],
    ["TopMetal1", 160.880, 165.900],
    ["TopMetal1", 160.880, 241.500],
    ["TopMetal1", 160.880, 317.100],
    ["TopMetal1", 160.880, 392.700],
    ["TopMetal1", 160.880, 468.300],
    ["TopMetal1", 160.880, 543.900],
    ["TopMetal1", 160.880, 619.500],
    ["TopMetal1", 160.880, 695.100],
    ["TopMetal1", 160.880, 770.700],
    ["TopMetal1", 160.880, 846.300],
    ["TopMetal1", 160.880, 921.900],
    ["TopMetal1", 160.880, 997.500],
    ["TopMetal1", 160.880, 1073.100],
    ["TopMetal1", 160.880, 1148.700],
    ["TopMetal1", 261.680, 14.700],
    ["TopMetal1", 261.680, 90.300],
    ["TopMetal1", 261.680, 165.900],
    ["TopMetal1", 261.680, 241.500],
    ["TopMetal1", 261.680, 317.100],
    ["TopMetal1", 261.680, 392.700],
    ["TopMetal1", 261.680, 468.300],
    ["TopMetal1", 261.680, 543.900],
    ["TopMetal1", 261.680, 619.500],
    ["TopMetal1", 261.680, 695.100],
    ["TopMetal1", 261.680, 770.700],
    ["TopMetal1", 261.680, 846.300],
    ["TopMetal1", 261.680, 921.900],
    ["TopMetal1", 261.680, 997.500],
    ["TopMetal1", 261.680, 1073.100],
    ["TopMetal1", 261.680, 1148.700],
    ["TopMetal1", 362.480, 14.700],
    ["TopMetal1", 362.480, 90.300],
    ["TopMetal1", 362.480, 165.900],
    ["TopMetal1", 362.480, 241.500],
    ["TopMetal1", 362.480, 317.100],
    ["TopMetal1", 362.480, 392.700],
    ["TopMetal1", 362.480, 468.300],
    ["TopMetal1", 362.480, 543.900],
    ["TopMetal1", 362.480, 619.500],
    ["TopMetal1", 362.480, 695.100],
    ["TopMetal1", 362.480, 770.700],
    ["TopMetal1", 362.480, 846.300],
    ["TopMetal1", 362.480, 921.900],
    ["TopMetal1", 362.480, 997.500],
    ["TopMetal1", 362.480, 1073.100],
    ["TopMetal1", 362.480, 1148.700],
    ["TopMetal1", 463.280, 14.700],
    ["TopMetal1", 463.280, 90.300],
    ["TopMetal1", 463.280, 165.900],
    ["TopMetal1", 463.280, 241.500],
    ["TopMetal1", 463.280, 317.100],
    ["TopMetal1", 463.280, 392.700],
    ["TopMetal1", 463.280, 468.300],
    ["TopMetal1", 463.280, 543.900],
    ["TopMetal1", 463.280, 619.500],
    ["TopMetal1", 463.280, 695.100],
    ["TopMetal1", 463.280, 770.700],
    ["TopMetal1", 463.280, 846.300],
    ["TopMetal1", 463.280, 921.900],
    ["TopMetal1", 463.280, 997.500],
    ["TopMetal1", 463.280, 1073.100],
    ["TopMetal1", 463.280, 1148.700],
    ["TopMetal1", 564.080, 14.700],
    ["TopMetal1", 564.080, 90.300],
    ["TopMetal1", 564.080, 165.900],
    ["TopMetal1", 564.080, 241.500],
    ["TopMetal1", 564.080, 317.100],
    ["TopMetal1", 564.080, 392.700],
    ["TopMetal1", 564.080, 468.300],
    ["TopMetal1", 564.080, 543.900],
    ["TopMetal1", 564.080, 619.500],
    ["TopMetal1", 564.080, 695.100],
    ["TopMetal1", 564.080, 770.700],
    ["TopMetal1", 564.080, 846.300],
    ["TopMetal1", 564.080, 921.900],
    ["TopMetal1", 564.080, 997.500],
    ["TopMetal1", 564.080, 1073.100],
    ["TopMetal1", 564.080, 1148.700],
    ["TopMetal1", 664.880, 14.700],
    ["TopMetal1", 664.880, 90.300],
    ["TopMetal1", 664.880, 165.900],
    ["TopMetal1", 664.880, 241.500],
    ["TopMetal1", 664.880, 317.100],
    ["TopMetal1", 664.880, 392.700],
    ["TopMetal1", 664.880, 468.300],
    ["TopMetal1", 664.880, 543.900],
    ["TopMetal1", 664.880, 619.500],
    ["TopMetal1", 664.880, 695.100],
    ["TopMetal1", 664.880, 770.700],
    ["TopMetal1", 664.880, 846.300],
    ["TopMetal1", 664.880, 921.900],
    ["TopMetal1", 664.880, 997.500],
    ["TopMetal1", 664.880, 1073.100],
    ["TopMetal1", 664.880, 1148.700],
    ["TopMetal1", 765.680, 14.700],
    ["TopMetal1", 765.680, 90.300],
    ["TopMetal1", 765.680, 165.900],
    ["TopMetal1", 765.680, 241.500],
    ["TopMetal1", 765.680, 317.100],
    ["TopMetal1", 765.680, 392.700],
    ["TopMetal1", 765.680, 468.300],
    ["TopMetal1", 765.680, 543.900],
    ["TopMetal1", 765.680, 619.500],
    ["TopMetal1", 765.680, 695.100],
    ["TopMetal1", 765.680, 770.700],
    ["TopMetal1", 765.680, 846.300],
    ["TopMetal1", 765.680, 921.900],
    ["TopMetal1", 765.680, 997.500],
    ["TopMetal1", 765.680, 1073.100],
    ["TopMetal1", 765.680, 1148.700],
    ["TopMetal1", 866.480, 14.700],
    ["TopMetal1", 866.480, 90.300],
    ["TopMetal1", 866.480, 165.900],
    ["TopMetal1", 866.480, 241.500],
    ["TopMetal1", 866.480, 317.100],
    ["TopMetal1", 866.480, 392.700],
    ["TopMetal1", 866.480, 468.300],
    ["TopMetal1", 866.480, 543.900],
    ["TopMetal1", 866.480, 619.500],
    ["TopMetal1", 866.480, 695.100],
    ["TopMetal1", 866.480, 770.700],
    ["TopMetal1", 866.480, 846.300],
    ["TopMetal1", 866.480, 921.900],
    ["TopMetal1", 866.480, 997.500],
    ["TopMetal1", 866.480, 1073.100],
    ["TopMetal1", 866.480, 1148.700],
    ["TopMetal1", 967.280, 14.700],
    ["TopMetal1", 967.280, 90.300],
    ["TopMetal1", 967.280, 165.900],
    ["TopMetal1", 967.280, 241.500],
    ["TopMetal1", 967.280, 317.100],
    ["TopMetal1", 967.280, 392.700],
    ["TopMetal1", 967.280, 468.300],
    ["TopMetal1", 967.280, 543.900],
    ["TopMetal1", 967.280, 619.500],
    ["TopMetal1", 967.280, 695.100],
    ["TopMetal1", 967.280, 770.700],
    ["TopMetal1", 967.280, 846.300],
    ["TopMetal1", 967.280, 921.900],
    ["TopMetal1", 967.280, 997.500],
    ["TopMetal1", 967.280, 1073.100],
    ["TopMetal1", 967.280, 1148.700],
    ["TopMetal1", 1068.080, 14.700],
    ["TopMetal1", 1068.080, 90.300],
    ["TopMetal1", 1068.080, 165.900],
    ["TopMetal1", 1068.080, 241.500],
    ["TopMetal1", 1068.080, 317.100],
    ["TopMetal1", 1068.080, 392.700],
    ["TopMetal1", 1068.080, 468.300],
    ["TopMetal1", 1068.080, 543.900],
    ["TopMetal1", 1068.080, 619.500],
    ["TopMetal1", 1068.080, 695.100],
    ["TopMetal1", 1068.080, 770.700],
    ["TopMetal1", 1068.080, 846.300],
    ["TopMetal1", 1068.080, 921.900],
    ["TopMetal1", 1068.080, 997.500],
    ["TopMetal1", 1068.080, 1073.100],
    ["TopMetal1", 1068.080, 1148.700],
    ["TopMetal1", 1168.880, 14.700],
    ["TopMetal1", 1168.880, 90.300],
    ["TopMetal1", 1168.880, 165.900],
    ["TopMetal1", 1168.880, 241.500],
    ["TopMetal1", 1168.880, 317.100],
    ["TopMetal1", 1168.880, 392.700],
    ["TopMetal1", 1168.880, 468.300],
    ["TopMetal1", 1168.880, 543.900],
    ["TopMetal1", 1168.880, 619.500],
    ["TopMetal1", 1168.880, 695.100],
    ["TopMetal1", 1168.880, 770.700],
    ["TopMetal1", 1168.880, 846.300],
    ["TopMetal1", 1168.880, 921.900],
    ["TopMetal1", 1168.880, 997.500],
    ["TopMetal1", 1168.880, 1073.100],
    ["TopMetal1", 1168.880, 1148.700],
    ["TopMetal1", 1269.680, 14.700],
    ["TopMetal1", 1269.680, 90.300],
    ["TopMetal1", 1269.680, 165.900],
    ["TopMetal1", 1269.680, 241.500],
    ["TopMetal1", 1269.680, 317.100],
    ["TopMetal1", 1269.680, 392.700],
    ["TopMetal1", 1269.680, 468.300],
    ["TopMetal1", 1269.680, 543.900],
    ["TopMetal1", 1269.680, 619.500],
    ["TopMetal1", 1269.680, 695.100],
    ["TopMetal1", 1269.680, 770.700],
    ["TopMetal1", 1269.680, 846.300],
    ["TopMetal1", 1269.680, 921.900],
    ["TopMetal1", 1269.680, 997.500],
    ["TopMetal1", 1269.680, 1073.100],
    ["TopMetal1", 1269.680, 1148.700],
    ["TopMetal1", 1370.480, 14.700],
    ["TopMetal1", 1370.480, 90.300],
    ["TopMetal1", 1370.480, 165.900],
    ["TopMetal1", 1370.480, 241.500],
    ["TopMetal1", 1370.480, 317.100],
    ["TopMetal1", 1370.480, 392.700],
    ["TopMetal1", 1370.480, 468.300],
    ["TopMetal1", 1370.480, 543.900],
    ["TopMetal1", 1370.480, 619.500],
    ["TopMetal1", 1370.480, 695.100],
    ["TopMetal1", 1370.480, 770.700],
    ["TopMetal1", 1370.480, 846.300],
    ["TopMetal1", 1370.480, 921.900],
    ["TopMetal1", 1370.480, 997.500],
    ["TopMetal1", 1370.480, 1073.100],
    ["TopMetal1", 1370.480, 1148.700],
    ["TopMetal1", 1471.280, 14.700],
    ["TopMetal1", 1471.280, 90.300],
    ["TopMetal1", 1471.280, 165.900],
    ["TopMetal1", 1471.280, 241.500],
    ["TopMetal1", 1471.280, 317.100],
    ["TopMetal1", 1471.280, 392.700],
    ["TopMetal1", 1471.280, 468.300],
    ["TopMetal1", 1471.280, 543.900],
    ["TopMetal1", 1471.280, 619.500],
    ["TopMetal1", 1471.280, 695.100],
    ["TopMetal1", 1471.280, 770.700],
    ["TopMetal1", 1471.280, 846.300],
    ["TopMetal1", 1471.280, 921.900],
    ["TopMetal1", 1471.280, 997.500],
    ["TopMetal1", 1471.280, 1073.100],
    ["TopMetal1", 1471.280, 1148.700],
    ["TopMetal1", 1572.080, 14.700],
    ["TopMetal1", 1572.080, 90.300],
    ["TopMetal1", 1572.080, 165.900],
    ["TopMetal1", 1572.080, 241.500],
    ["TopMetal1", 1572.080, 317.100],
    ["TopMetal1", 1572.080, 392.700],
    ["TopMetal1", 1572.080, 468.300],
    ["TopMetal1", 1572.080, 543.900],
    ["TopMetal1", 1572.080, 619.500],
    ["TopMetal1", 1572.080, 695.100],
    ["TopMetal1", 1572.080, 770.700],
    ["TopMetal1", 1572.080, 846.300],
    ["TopMetal1", 1572.080, 921.900],
    ["TopMetal1", 1572.080, 997.500],
    ["TopMetal1", 1572.080, 1073.100],
    ["TopMetal1", 1572.080, 1148.700],
    ["TopMetal1", 1672.880, 14.700],
    ["TopMetal1", 1672.880, 90.300],
    ["TopMetal1", 1672.880, 165.900],
    ["TopMetal1", 1672.880, 241.500],
    ["TopMetal1", 1672.880, 317.100],
    ["TopMetal1", 1672.880, 392.700],
    ["TopMetal1", 1672.880, 468.300],
    ["TopMetal1", 1672.880, 543.900],
    ["TopMetal1", 1672.880, 619.500],
    ["TopMetal1", 1672.880, 695.100],
    ["TopMetal1", 1672.880, 770.700],
    ["TopMetal1", 1672.880, 846.300],
    ["TopMetal1", 1672.880, 921.900],
    ["TopMetal1", 1672.880, 997.500],
    ["TopMetal1", 1672.880, 1073.100],
    ["TopMetal1", 1672.880, 1148.700],
    ["TopMetal1", 1773.680, 14.700],
    ["TopMetal1", 1773.680, 90.300],
    ["TopMetal1", 1773.680, 165.900],
    ["TopMetal1", 1773.680, 241.500],
    ["TopMetal1", 1773.680, 317.100],
    ["TopMetal1", 1773.680, 392.700],
    ["TopMetal1", 1773.680, 468.300],
    ["TopMetal1", 1773.680, 543.900],
    ["TopMetal1", 1773.680, 619.500],
    ["TopMetal1", 1773.680, 695.100],
    ["TopMetal1", 1773.680, 770.700],
    ["TopMetal1", 1773.680, 846.300],
    ["TopMetal1", 1773.680, 921.900],
    ["TopMetal1", 1773.680, 997.500],
    ["TopMetal1", 1773.680, 1073.100],
    ["TopMetal1", 1773.680, 1148.700],
]
sources.VSS = [
    ["TopMetal1", 40.080, 52.500],
    ["TopMetal1", 40.080, 128.100],
    ["TopMetal1", 40.080, 203.700],
    ["TopMetal1", 40.080, 279.300],
    ["TopMetal1", 40.080, 354.900],
    ["TopMetal1", 40.080, 430.500],
    ["TopMetal1", 40.080, 506.100],
    ["TopMetal1", 40.080, 581.700],
    ["TopMetal1", 40.080, 657.300],
    ["TopMetal1", 40.080, 732.900],
    ["TopMetal1", 40.080, 808.500],
    ["TopMetal1", 40.080, 884.100],
    ["TopMetal1", 40.080, 959.700],
    ["TopMetal1", 40.080, 1035.300],
    ["TopMetal1", 40.080, 1110.900],
    ["TopMetal1", 140.880, 52.500],
    ["TopMetal1", 140.880, 128.100],
    ["TopMetal1", 140.880, 203.700],
    ["TopMetal1", 140.880, 279.300],
    ["TopMetal1", 140.880, 354.900],
    ["TopMetal1", 140.880, 430.500],
    ["TopMetal1", 140.880, 506.100],
    ["TopMetal1", 140.880, 581.700],
    ["TopMetal1", 140.880, 657.300],
    ["TopMetal1", 140.880, 732.900],
    ["TopMetal1", 140.880, 808.500],
    ["TopMetal1", 140.880, 884.100],
    ["TopMetal1", 140.880, 959.700],
    ["TopMetal1", 140.880, 1035.300],
    ["TopMetal1", 140.880, 1110.900],
    ["TopMetal1", 241.680, 52.500],
    ["TopMetal1", 241.680, 128.100],
    ["TopMetal1", 241.680, 203.700],
    ["TopMetal1", 241.680, 279.300],
    ["TopMetal1", 241.680, 354.900],
    ["TopMetal1", 241.680, 430.500],
    ["TopMetal1", 241.680, 506.100],
    ["TopMetal1", 241.680, 581.700],
    ["TopMetal1", 241.680, 657.300],
    ["TopMetal1", 241.680, 732.900],
    ["TopMetal1", 241.680, 808.500],
    ["TopMetal1", 241.680, 884.100],
    ["TopMetal1", 241.680, 959.700],
    ["TopMetal1", 241.680, 1035.300],
    ["TopMetal1", 241.680, 1110.900],
    ["TopMetal1", 342.480, 52.500],
    ["TopMetal1", 342.480, 128.100],
    ["TopMetal1", 342.480, 203.700],
    ["TopMetal1", 342.480, 279.300],
    ["TopMetal1", 342.480, 354.900],
    ["TopMetal1", 342.480, 430.500],
    ["TopMetal1", 342.480, 506.100],
    ["TopMetal1", 342.480, 581.700],
    ["TopMetal1", 342.480, 657.300],
    ["TopMetal1", 342.480, 732.900],
    ["TopMetal1", 342.480, 808.500],
    ["TopMetal1", 342.480, 884.100],
    ["TopMetal1", 342.480, 959.700],
    ["TopMetal1", 342.480, 1035.300],
    ["TopMetal1", 342.480, 1110.900],
    ["TopMetal1", 443.280, 52.500],
    ["TopMetal1", 443.280, 128.100],
    ["TopMetal1", 443.280, 203.700],
    ["TopMetal1", 443.280, 279.300],
    ["TopMetal1", 443.280, 354.900],
    ["TopMetal1", 443.280, 430.500],
    ["TopMetal1", 443.280, 506.100],
    ["TopMetal1", 443.280, 581.700],
    ["TopMetal1", 443.280, 657.300],
    ["TopMetal1", 443.280, 732.900],
    ["TopMetal1", 443.280, 808.500],
    ["TopMetal1", 443.280, 884.100],
    ["TopMetal1", 443.280, 959.700],
    ["TopMetal1", 443.280, 1035.300],
    ["TopMetal1", 443.280, 1110.900],
    ["TopMetal1", 544.080, 52.500],
    ["TopMetal1", 544.080, 128.100],
    ["TopMetal1", 544.080, 203.700],
    ["TopMetal1", 544.080, 279.300],
    ["TopMetal1", 544.080, 354.900],
    ["TopMetal1", 544.080, 430.500],
    ["TopMetal1", 544.080, 506.100],
    ["TopMetal1", 544.080, 581.700],
    ["TopMetal1", 544.080, 657.300],
    ["TopMetal1", 544.080, 732.900],
    ["TopMetal1", 544.080, 808.500],
    ["TopMetal1", 544.080, 884.100],
    ["TopMetal1", 544.080, 959.700],
    ["TopMetal1", 544.080, 1035.300],
    ["TopMetal1", 544.080, 1110.900],
    ["TopMetal1", 644.880, 52.500],
    ["TopMetal1", 644.880, 128.100],
    ["TopMetal1", 644.880, 203.700],
    ["TopMetal1", 644.880, 279.300],
    ["TopMetal1", 644.880, 354.900],
    ["TopMetal1", 644.880, 430.500],
    ["TopMetal1", 644.880, 506.100],
    ["TopMetal1", 644.880, 581.700],
    ["TopMetal1", 644.880, 657.300],
    ["TopMetal1", 644.880, 732.900],
    ["TopMetal1", 644.880, 808.500],
    ["TopMetal1", 644.880, 884.100],
    ["TopMetal1", 644.880, 959.700],
    ["TopMetal1", 644.880, 1035.300],
    ["TopMetal1", 644.880, 1110.900],
    ["TopMetal1", 745.680, 52.500],
    ["TopMetal1", 745.680, 128.100],
    ["TopMetal1", 745.680, 203.700],
    ["TopMetal1", 745.680, 279.300],
    ["TopMetal1", 745.680, 354.900],
    ["TopMetal1", 745.680, 430.500],
    ["TopMetal1", 745.680, 506.100],
    ["TopMetal1", 745.680, 581.700],
    ["TopMetal1", 745.680, 657.300],
    ["TopMetal1", 745.680, 732.900],
    ["TopMetal1", 745.680, 808.500],
    ["TopMetal1", 745.680, 884.100],
    ["TopMetal1", 745.680, 959.700],
    ["TopMetal1", 745.680, 1035.300],
    ["TopMetal1", 745.680, 1110.900],
    ["TopMetal1", 846.480, 52.500],
    ["TopMetal1", 846.480, 128.100],
    ["TopMetal1", 846.480, 203.700],
    ["TopMetal1", 846.480, 279.300],
    ["TopMetal1", 846.480, 354.900],
    ["TopMetal1", 846.480, 430.500],
    ["TopMetal1", 846.480, 506.100],
    ["TopMetal1", 846.480, 581.700],
    ["TopMetal1", 846.480, 657.300],
    ["TopMetal1", 846.480, 732.900],
    ["TopMetal1", 846.480, 808.500],
    ["TopMetal1", 846.480, 884.100],
    ["TopMetal1", 846.480, 959.700],
    ["TopMetal1", 846.480, 1035.300],
    ["TopMetal1", 846.480, 1110.900],
    ["TopMetal1", 947.280, 52.500],
    ["TopMetal1", 947.280, 128.100],
    ["TopMetal1", 947.280, 203.700],
    ["TopMetal1", 947.280, 279.300],
    ["TopMetal1", 947.280, 354.900],
    ["TopMetal1", 947.280, 430.500],
    ["TopMetal1", 947.280, 506.100],
    ["TopMetal1", 947.280, 581.700],
    ["TopMetal1", 947.280, 657.300],
    ["TopMetal1", 947.280, 732.900],
    ["TopMetal1", 947.280, 808.500],
    ["TopMetal1", 947.280, 884.100],
    ["TopMetal1", 947.280, 959.700],
    ["TopMetal1", 947.280, 1035.300],
    ["TopMetal1", 947.280, 1110.900],
    ["TopMetal1", 1048.080, 52.500],
    ["TopMetal1", 1048.080, 128.100],
    ["TopMetal1", 1048.080, 203.700],
    ["TopMetal1", 1048.080, 279.300],
    ["TopMetal1", 1048.080, 354.900],
    ["TopMetal1", 1048.080, 430.500],
    ["TopMetal1", 1048.080, 506.100],
    ["TopMetal1", 1048.080, 581.700],
    ["TopMetal1", 1048.080, 657.300],
    ["TopMetal1", 1048.080, 732.900],
    ["TopMetal1", 1048.080, 808.500],
    ["TopMetal1", 1048.080, 884.100],
    ["TopMetal1", 1048.080, 959.700],
    ["TopMetal1", 1048.080, 1035.300],
    ["TopMetal1", 1048.080, 1110.900],
    ["TopMetal1", 1148.880, 52.500],
    ["TopMetal1", 1148.880, 128.100],
    ["TopMetal1", 1148.880, 203.700],
    ["TopMetal1", 1148.880, 279.300],
    ["TopMetal1", 1148.880, 354.900],
    ["TopMetal1", 1148.880, 430.500],
    ["TopMetal1", 1148.880, 506.100],
    ["TopMetal1", 1148.880, 581.700],
    ["TopMetal1", 1148.880, 657.300],
    ["TopMetal1", 1148.880, 732.900],
    ["TopMetal1", 1148.880, 808.500],
    ["TopMetal1", 1148.880, 884.100],
    ["TopMetal1", 1148.880, 959.700],
    ["TopMetal1", 1148.880, 1035.300],
    ["TopMetal1", 1148.880, 1110.900],
    ["TopMetal1", 1249.680, 52.500],
    ["TopMetal1", 1249.680, 128.100],
    ["TopMetal1", 1249.680, 203.700],
    ["TopMetal1", 1249.680, 279.300],
    ["TopMetal1", 1249.680, 354.900],
    ["TopMetal1", 1249.680, 430.500],
    ["TopMetal1", 1249.680, 506.100],
    ["TopMetal1", 1249.680, 581.700],
    ["TopMetal1", 1249.680, 657.300],
    ["TopMetal1", 1249.680, 732.900],
    ["TopMetal1", 1249.680, 808.500],
    ["TopMetal1", 1249.680, 884.100],
    ["TopMetal1", 1249.680, 959.700],
    ["TopMetal1", 1249.680, 1035.300],
    ["TopMetal1", 1249.680, 1110.900],
    ["TopMetal1", 1350.480, 52.500],
    ["TopMetal1", 1350.480, 128.100],
    ["TopMetal1", 1350.480, 203.700],
    ["TopMetal1", 1350.480, 279.300],
    ["TopMetal1", 1350.480, 354.900],
    ["TopMetal1", 1350.480, 430.500],
    ["TopMetal1", 1350.480, 506.100],
    ["TopMetal1", 1350.480, 581.700],
    ["TopMetal1", 1350.480, 657.300],
    ["TopMetal1", 1350.480, 732.900],
    ["TopMetal1", 1350.480, 808.500],
    ["TopMetal1", 1350.480, 884.100],
    ["TopMetal1", 1350.480, 959.700],
    ["TopMetal1", 1350.480, 1035.300],
    ["TopMetal1", 1350.480, 1110.900],
    ["TopMetal1", 1451.280, 52.500],
    ["TopMetal1", 1451.280, 128.100],
    ["TopMetal1", 1451.280, 203.700],
    ["TopMetal1", 1451.280, 279.300],
    ["TopMetal1", 1451.280, 354.900],
    ["TopMetal1", 1451.280, 430.500],
    ["TopMetal1", 1451.280, 506.100],
    ["TopMetal1", 1451.280, 581.700],
    ["TopMetal1", 1451.280, 657.300],
    ["TopMetal1", 1451.280, 732.900],
    ["TopMetal1", 1451.280, 808.500],
    ["TopMetal1", 1451.280, 884.100],
    ["TopMetal1", 1451.280, 959.700],
    ["TopMetal1", 1451.280, 1035.300],
    ["TopMetal1", 1451.280, 1110.900],
    ["TopMetal1", 1552.080, 52.500],
    ["TopMetal1", 1552.080, 128.100],
    ["TopMetal1", 1552.080, 203.700],
    ["TopMetal1", 1552.080, 279.300],
    ["TopMetal1", 1552.080, 354.900],
    ["TopMetal1", 1552.080, 430.500],
    ["TopMetal1", 1552.080, 506.100],
    ["TopMetal1", 1552.080, 581.700],
    ["TopMetal1", 1552.080, 657.300],
    ["TopMetal1", 1552.080, 732.900],
    ["TopMetal1", 1552.080, 808.500],
    ["TopMetal1", 1552.080, 884.100],
    ["TopMetal1", 1552.080, 959.700],
    ["TopMetal1", 1552.080, 1035.300],
    ["TopMetal1", 1552.080, 1110.900],
    ["TopMetal1", 1652.880, 52.500],
    ["TopMetal1", 1652.880, 128.100],
    ["TopMetal1", 1652.880, 203.700],
    ["TopMetal1", 1652.880, 279.300],
    ["TopMetal1", 1652.880, 354.900],
    ["TopMetal1", 1652.880, 430.500],
    ["TopMetal1", 1652.880, 506.100],
    ["TopMetal1", 1652.880, 581.700],
    ["TopMetal1", 1652.880, 657.300],
    ["TopMetal1", 1652.880, 732.900],
    ["TopMetal1", 1652.880, 808.500],
    ["TopMetal1", 1652.880, 884.100],
    ["TopMetal1", 1652.880, 959.700],
    ["TopMetal1", 1652.880, 1035.300],
    ["TopMetal1", 1652.880, 1110.900],
    ["TopMetal1", 1753.680, 52.500],
    ["TopMetal1", 1753.680, 128.100],
    ["TopMetal1", 1753.680, 203.700],
    ["TopMetal1", 1753.680, 279.300],
    ["TopMetal1", 1753.680, 354.900],
    ["TopMetal1", 1753.680, 430.500],
    ["TopMetal1", 1753.680, 506.100],
    ["TopMetal1", 1753.680, 581.700],
    ["TopMetal1", 1753.680, 657.300],
    ["TopMetal1", 1753.680, 732.900],
    ["TopMetal1", 1753.680, 808.500],
    ["TopMetal1", 1753.680, 884.100],
    ["TopMetal1", 1753.680, 959.700],
    ["TopMetal1", 1753.680, 1035.300],
    ["TopMetal1", 1753.680, 1110.900],
    ["TopMetal1", 1854.480, 52.500],
    ["TopMetal1", 1854.480, 128.100],
    ["TopMetal1", 1854.480, 203.700],
    ["TopMetal1", 1854.480, 279.300],
    ["TopMetal1", 1854.480, 354.900],
    ["TopMetal1", 1854.480, 430.500],
    ["TopMetal1", 1854.480, 506.100],
    ["TopMetal1", 1854.480, 581.700],
    ["TopMetal1", 1854.480, 657.300],
    ["TopMetal1", 1854.480, 732.900],
    ["TopMetal1", 1854.480, 808.500],
    ["TopMetal1", 1854.480, 884.100],
    ["TopMetal1", 1854.480, 959.700],
    ["TopMetal1", 1854.480, 1035.300],
    ["TopMetal1", 1854.480, 1110.900],
]
