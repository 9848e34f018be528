# make tap-currents in run r013, on sign-off's IR files of chiton_top
VDD: 656233 resistors, 179.3 mA through 6 taps
  tap 1 TopMetal2 at (1692.16, 17.91) um, south: 33.05 mA (18.4%)
  tap 2 TopMetal2 at (1932.16, 17.91) um, south: 29.25 mA (16.3%)
  tap 3 TopMetal2 at (2124.16, 17.91) um, south: 29.44 mA (16.4%)
  tap 4 TopMetal2 at (1692.16, 2779.28) um, north: 31.27 mA (17.4%)
  tap 5 TopMetal2 at (1932.16, 2779.28) um, north: 28.05 mA (15.6%)
  tap 6 TopMetal2 at (2124.16, 2779.28) um, north: 28.18 mA (15.7%)
  north edge: 87.51 mA (48.8%)
  south edge: 91.74 mA (51.2%)
VSS: 787715 resistors, 179.2 mA through 6 taps
  tap 1 TopMetal2 at (1716.16, 16.02) um, south: 36.15 mA (20.2%)
  tap 2 TopMetal2 at (1956.16, 16.02) um, south: 29.47 mA (16.4%)
  tap 3 TopMetal2 at (2148.16, 16.02) um, south: 29.76 mA (16.6%)
  tap 4 TopMetal2 at (1716.16, 2781.18) um, north: 31.44 mA (17.5%)
  tap 5 TopMetal2 at (1956.16, 2781.18) um, north: 26.48 mA (14.8%)
  tap 6 TopMetal2 at (2148.16, 2781.18) um, north: 25.93 mA (14.5%)
  north edge: 83.85 mA (46.8%)
  south edge: 95.38 mA (53.2%)
