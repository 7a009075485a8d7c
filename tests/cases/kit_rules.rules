Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 10
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.018

Metal 1 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.031287
0 0.018 0 0.031287
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 2 width 0.018
0.018 1e-04 2e-05 0.0156435
0.108 0 4e-05 0.0156435
END DIST

Metal 5 OVERUNDER
WIDTH Table 1 entries:  0.024

Metal 5 OVER 4 UNDER 6
DIST count 1 width 0.024
0.024 5e-05 3e-05 0.00444732
END DIST

Metal 5 DIAGUNDER
WIDTH Table 1 entries:  0.024

Metal 5 DIAGUNDER 6
DIST count 1 width 0.024
0 0 2e-05 0.00444732
END DIST

Metal 8 OVER
WIDTH Table 1 entries:  0.08

Metal 8 OVER 0
DIST count 1 width 0.08
0.08 1e-04 1e-04 0.001
END DIST
END DensityModel 0
