# feed points of the supply grid for the static drop check, written by scripts/power_sources.tcl (make sources)
[power]
sources.VDD = [["M9", 246.160, 14.651], ["M9", 246.160, 64.651], ["M9", 246.160, 114.651], ["M9", 246.160, 164.651], ["M9", 246.160, 214.651], ["M9", 226.160, 14.651], ["M9", 226.160, 64.651], ["M9", 226.160, 114.651], ["M9", 226.160, 164.651], ["M9", 226.160, 214.651], ["M9", 206.160, 14.651], ["M9", 206.160, 64.651], ["M9", 206.160, 114.651], ["M9", 206.160, 164.651], ["M9", 206.160, 214.651], ["M9", 186.160, 14.651], ["M9", 186.160, 64.651], ["M9", 186.160, 114.651], ["M9", 186.160, 164.651], ["M9", 186.160, 214.651], ["M9", 166.160, 14.651], ["M9", 166.160, 64.651], ["M9", 166.160, 114.651], ["M9", 166.160, 164.651], ["M9", 166.160, 214.651], ["M9", 146.160, 14.651], ["M9", 146.160, 64.651], ["M9", 146.160, 114.651], ["M9", 146.160, 164.651], ["M9", 146.160, 214.651], ["M9", 126.160, 14.651], ["M9", 126.160, 64.651], ["M9", 126.160, 114.651], ["M9", 126.160, 164.651], ["M9", 126.160, 214.651], ["M9", 106.160, 14.651], ["M9", 106.160, 64.651], ["M9", 106.160, 114.651], ["M9", 106.160, 164.651], ["M9", 106.160, 214.651], ["M9", 86.160, 14.651], ["M9", 86.160, 64.651], ["M9", 86.160, 114.651], ["M9", 86.160, 164.651], ["M9", 86.160, 214.651], ["M9", 66.160, 14.651], ["M9", 66.160, 64.651], ["M9", 66.160, 114.651], ["M9", 66.160, 164.651], ["M9", 66.160, 214.651], ["M9", 46.160, 14.651], ["M9", 46.160, 64.651], ["M9", 46.160, 114.651], ["M9", 46.160, 164.651], ["M9", 46.160, 214.651], ["M9", 26.160, 14.651], ["M9", 26.160, 64.651], ["M9", 26.160, 114.651], ["M9", 26.160, 164.651], ["M9", 26.160, 214.651], ["M9", 6.160, 14.651], ["M9", 6.160, 64.651], ["M9", 6.160, 114.651], ["M9", 6.160, 164.651], ["M9", 6.160, 214.651]]
sources.VSS = [["M9", 244.160, 39.651], ["M9", 244.160, 89.651], ["M9", 244.160, 139.651], ["M9", 244.160, 189.651], ["M9", 244.160, 239.651], ["M9", 224.160, 39.651], ["M9", 224.160, 89.651], ["M9", 224.160, 139.651], ["M9", 224.160, 189.651], ["M9", 224.160, 239.651], ["M9", 204.160, 39.651], ["M9", 204.160, 89.651], ["M9", 204.160, 139.651], ["M9", 204.160, 189.651], ["M9", 204.160, 239.651], ["M9", 184.160, 39.651], ["M9", 184.160, 89.651], ["M9", 184.160, 139.651], ["M9", 184.160, 189.651], ["M9", 184.160, 239.651], ["M9", 164.160, 39.651], ["M9", 164.160, 89.651], ["M9", 164.160, 139.651], ["M9", 164.160, 189.651], ["M9", 164.160, 239.651], ["M9", 144.160, 39.651], ["M9", 144.160, 89.651], ["M9", 144.160, 139.651], ["M9", 144.160, 189.651], ["M9", 144.160, 239.651], ["M9", 124.160, 39.651], ["M9", 124.160, 89.651], ["M9", 124.160, 139.651], ["M9", 124.160, 189.651], ["M9", 124.160, 239.651], ["M9", 104.160, 39.651], ["M9", 104.160, 89.651], ["M9", 104.160, 139.651], ["M9", 104.160, 189.651], ["M9", 104.160, 239.651], ["M9", 84.160, 39.651], ["M9", 84.160, 89.651], ["M9", 84.160, 139.651], ["M9", 84.160, 189.651], ["M9", 84.160, 239.651], ["M9", 64.160, 39.651], ["M9", 64.160, 89.651], ["M9", 64.160, 139.651], ["M9", 64.160, 189.651], ["M9", 64.160, 239.651], ["M9", 44.160, 39.651], ["M9", 44.160, 89.651], ["M9", 44.160, 139.651], ["M9", 44.160, 189.651], ["M9", 44.160, 239.651], ["M9", 24.160, 39.651], ["M9", 24.160, 89.651], ["M9", 24.160, 139.651], ["M9", 24.160, 189.651], ["M9", 24.160, 239.651], ["M9", 4.160, 39.651], ["M9", 4.160, 89.651], ["M9", 4.160, 139.651], ["M9", 4.160, 189.651], ["M9", 4.160, 239.651]]
