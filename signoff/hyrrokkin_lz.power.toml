# Power source points on the M7 straps, stand-ins for the bumps.
# Written by flow/checks/power_sources.py from build/layout/final.def; do not edit.

[power]
sources.VDD = [
  ["M7", 14.660, 14.660],
  ["M7", 14.660, 64.660],
  ["M7", 14.660, 114.660],
  ["M7", 14.660, 164.660],
  ["M7", 64.660, 14.660],
  ["M7", 64.660, 64.660],
  ["M7", 64.660, 114.660],
  ["M7", 64.660, 164.660],
  ["M7", 114.660, 14.660],
  ["M7", 114.660, 64.660],
  ["M7", 114.660, 114.660],
  ["M7", 114.660, 164.660],
  ["M7", 164.660, 14.660],
  ["M7", 164.660, 64.660],
  ["M7", 164.660, 114.660],
  ["M7", 164.660, 164.660],
  ["M7", 214.660, 14.660],
  ["M7", 214.660, 64.660],
  ["M7", 214.660, 114.660],
  ["M7", 214.660, 164.660],
  ["M7", 264.660, 14.660],
  ["M7", 264.660, 64.660],
  ["M7", 264.660, 114.660],
  ["M7", 264.660, 164.660],
  ["M7", 314.660, 14.660],
  ["M7", 314.660, 64.660],
  ["M7", 314.660, 114.660],
  ["M7", 314.660, 164.660],
]
sources.VSS = [
  ["M7", 39.660, 39.660],
  ["M7", 39.660, 89.660],
  ["M7", 39.660, 139.660],
  ["M7", 39.660, 189.660],
  ["M7", 89.660, 39.660],
  ["M7", 89.660, 89.660],
  ["M7", 89.660, 139.660],
  ["M7", 89.660, 189.660],
  ["M7", 139.660, 39.660],
  ["M7", 139.660, 89.660],
  ["M7", 139.660, 139.660],
  ["M7", 139.660, 189.660],
  ["M7", 189.660, 39.660],
  ["M7", 189.660, 89.660],
  ["M7", 189.660, 139.660],
  ["M7", 189.660, 189.660],
  ["M7", 239.660, 39.660],
  ["M7", 239.660, 89.660],
  ["M7", 239.660, 139.660],
  ["M7", 239.660, 189.660],
  ["M7", 289.660, 39.660],
  ["M7", 289.660, 89.660],
  ["M7", 289.660, 139.660],
  ["M7", 289.660, 189.660],
]
