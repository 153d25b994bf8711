# Power source points on the M7 straps, stand-ins for the bumps.
# Written by flow/checks/power_sources.py from build/layout/final.def; do not edit.

[power]
sources.VDD = [
  ["M7", 39.660, 14.660],
  ["M7", 39.660, 64.660],
  ["M7", 39.660, 114.660],
  ["M7", 39.660, 164.660],
  ["M7", 89.660, 14.660],
  ["M7", 89.660, 64.660],
  ["M7", 89.660, 114.660],
  ["M7", 89.660, 164.660],
  ["M7", 139.660, 14.660],
  ["M7", 139.660, 64.660],
  ["M7", 139.660, 114.660],
  ["M7", 139.660, 164.660],
  ["M7", 189.660, 14.660],
  ["M7", 189.660, 64.660],
  ["M7", 189.660, 114.660],
  ["M7", 189.660, 164.660],
  ["M7", 239.660, 14.660],
  ["M7", 239.660, 64.660],
  ["M7", 239.660, 114.660],
  ["M7", 239.660, 164.660],
  ["M7", 289.660, 14.660],
  ["M7", 289.660, 64.660],
  ["M7", 289.660, 114.660],
  ["M7", 289.660, 164.660],
]
sources.VSS = [
  ["M7", 14.660, 39.660],
  ["M7", 14.660, 89.660],
  ["M7", 14.660, 139.660],
  ["M7", 14.660, 189.660],
  ["M7", 64.660, 39.660],
  ["M7", 64.660, 89.660],
  ["M7", 64.660, 139.660],
  ["M7", 64.660, 189.660],
  ["M7", 114.660, 39.660],
  ["M7", 114.660, 89.660],
  ["M7", 114.660, 139.660],
  ["M7", 114.660, 189.660],
  ["M7", 164.660, 39.660],
  ["M7", 164.660, 89.660],
  ["M7", 164.660, 139.660],
  ["M7", 164.660, 189.660],
  ["M7", 214.660, 39.660],
  ["M7", 214.660, 89.660],
  ["M7", 214.660, 139.660],
  ["M7", 214.660, 189.660],
  ["M7", 264.660, 39.660],
  ["M7", 264.660, 89.660],
  ["M7", 264.660, 139.660],
  ["M7", 264.660, 189.660],
  ["M7", 314.660, 39.660],
  ["M7", 314.660, 89.660],
  ["M7", 314.660, 139.660],
  ["M7", 314.660, 189.660],
]
