# Bump feed points of the power grid stage, copied from build/ocm/power_sources.toml by make.
[power.sources]
VDD = [
    ["M9", 15.620, 4.220],
    ["M9", 15.620, 14.220],
    ["M9", 7.620, 4.220],
    ["M9", 7.620, 14.220],
    ["M9", 15.620, 94.220],
    ["M9", 15.620, 104.220],
    ["M9", 15.620, 114.220],
    ["M9", 7.620, 94.220],
    ["M9", 7.620, 104.220],
    ["M9", 7.620, 114.220],
    ["M9", 15.620, 194.220],
    ["M9", 15.620, 204.220],
    ["M9", 7.620, 194.220],
    ["M9", 7.620, 204.220],
    ["M9", 63.620, 44.220],
    ["M9", 63.620, 54.220],
    ["M9", 63.620, 64.220],
    ["M9", 55.620, 44.220],
    ["M9", 55.620, 54.220],
    ["M9", 55.620, 64.220],
    ["M9", 47.620, 44.220],
    ["M9", 47.620, 54.220],
    ["M9", 47.620, 64.220],
    ["M9", 63.620, 144.220],
    ["M9", 63.620, 154.220],
    ["M9", 63.620, 164.220],
    ["M9", 55.620, 144.220],
    ["M9", 55.620, 154.220],
    ["M9", 55.620, 164.220],
    ["M9", 47.620, 144.220],
    ["M9", 47.620, 154.220],
    ["M9", 47.620, 164.220],
    ["M9", 111.620, 4.220],
    ["M9", 111.620, 14.220],
    ["M9", 103.620, 4.220],
    ["M9", 103.620, 14.220],
    ["M9", 111.620, 94.220],
    ["M9", 111.620, 104.220],
    ["M9", 111.620, 114.220],
    ["M9", 103.620, 94.220],
    ["M9", 103.620, 104.220],
    ["M9", 103.620, 114.220],
    ["M9", 111.620, 194.220],
    ["M9", 111.620, 204.220],
    ["M9", 103.620, 194.220],
    ["M9", 103.620, 204.220],
    ["M9", 159.620, 44.220],
    ["M9", 159.620, 54.220],
    ["M9", 159.620, 64.220],
    ["M9", 151.620, 44.220],
    ["M9", 151.620, 54.220],
    ["M9", 151.620, 64.220],
    ["M9", 159.620, 144.220],
    ["M9", 159.620, 154.220],
    ["M9", 159.620, 164.220],
    ["M9", 151.620, 144.220],
    ["M9", 151.620, 154.220],
    ["M9", 151.620, 164.220],
    ["M9", 215.620, 4.220],
    ["M9", 215.620, 14.220],
    ["M9", 207.620, 4.220],
    ["M9", 207.620, 14.220],
    ["M9", 199.620, 4.220],
    ["M9", 199.620, 14.220],
    ["M9", 215.620, 94.220],
    ["M9", 215.620, 104.220],
    ["M9", 215.620, 114.220],
    ["M9", 207.620, 94.220],
    ["M9", 207.620, 104.220],
    ["M9", 207.620, 114.220],
    ["M9", 199.620, 94.220],
    ["M9", 199.620, 104.220],
    ["M9", 199.620, 114.220],
    ["M9", 215.620, 194.220],
    ["M9", 215.620, 204.220],
    ["M9", 207.620, 194.220],
    ["M9", 207.620, 204.220],
    ["M9", 199.620, 194.220],
    ["M9", 199.620, 204.220],
    ["M9", 263.620, 44.220],
    ["M9", 263.620, 54.220],
    ["M9", 263.620, 64.220],
    ["M9", 255.620, 44.220],
    ["M9", 255.620, 54.220],
    ["M9", 255.620, 64.220],
    ["M9", 247.620, 44.220],
    ["M9", 247.620, 54.220],
    ["M9", 247.620, 64.220],
    ["M9", 263.620, 144.220],
    ["M9", 263.620, 154.220],
    ["M9", 263.620, 164.220],
    ["M9", 255.620, 144.220],
    ["M9", 255.620, 154.220],
    ["M9", 255.620, 164.220],
    ["M9", 247.620, 144.220],
    ["M9", 247.620, 154.220],
    ["M9", 247.620, 164.220],
    ["M9", 303.620, 4.220],
    ["M9", 303.620, 14.220],
    ["M9", 303.620, 94.220],
    ["M9", 303.620, 104.220],
    ["M9", 303.620, 114.220],
    ["M9", 303.620, 194.220],
    ["M9", 303.620, 204.220],
]
VSS = [
    ["M9", 11.620, 44.220],
    ["M9", 11.620, 54.220],
    ["M9", 11.620, 64.220],
    ["M9", 3.620, 44.220],
    ["M9", 3.620, 54.220],
    ["M9", 3.620, 64.220],
    ["M9", 11.620, 144.220],
    ["M9", 11.620, 154.220],
    ["M9", 11.620, 164.220],
    ["M9", 3.620, 144.220],
    ["M9", 3.620, 154.220],
    ["M9", 3.620, 164.220],
    ["M9", 59.620, 4.220],
    ["M9", 59.620, 14.220],
    ["M9", 51.620, 4.220],
    ["M9", 51.620, 14.220],
    ["M9", 59.620, 94.220],
    ["M9", 59.620, 104.220],
    ["M9", 59.620, 114.220],
    ["M9", 51.620, 94.220],
    ["M9", 51.620, 104.220],
    ["M9", 51.620, 114.220],
    ["M9", 59.620, 194.220],
    ["M9", 59.620, 204.220],
    ["M9", 51.620, 194.220],
    ["M9", 51.620, 204.220],
    ["M9", 115.620, 44.220],
    ["M9", 115.620, 54.220],
    ["M9", 115.620, 64.220],
    ["M9", 107.620, 44.220],
    ["M9", 107.620, 54.220],
    ["M9", 107.620, 64.220],
    ["M9", 99.620, 44.220],
    ["M9", 99.620, 54.220],
    ["M9", 99.620, 64.220],
    ["M9", 115.620, 144.220],
    ["M9", 115.620, 154.220],
    ["M9", 115.620, 164.220],
    ["M9", 107.620, 144.220],
    ["M9", 107.620, 154.220],
    ["M9", 107.620, 164.220],
    ["M9", 99.620, 144.220],
    ["M9", 99.620, 154.220],
    ["M9", 99.620, 164.220],
    ["M9", 163.620, 4.220],
    ["M9", 163.620, 14.220],
    ["M9", 155.620, 4.220],
    ["M9", 155.620, 14.220],
    ["M9", 147.620, 4.220],
    ["M9", 147.620, 14.220],
    ["M9", 163.620, 94.220],
    ["M9", 163.620, 104.220],
    ["M9", 163.620, 114.220],
    ["M9", 155.620, 94.220],
    ["M9", 155.620, 104.220],
    ["M9", 155.620, 114.220],
    ["M9", 147.620, 94.220],
    ["M9", 147.620, 104.220],
    ["M9", 147.620, 114.220],
    ["M9", 163.620, 194.220],
    ["M9", 163.620, 204.220],
    ["M9", 155.620, 194.220],
    ["M9", 155.620, 204.220],
    ["M9", 147.620, 194.220],
    ["M9", 147.620, 204.220],
    ["M9", 211.620, 44.220],
    ["M9", 211.620, 54.220],
    ["M9", 211.620, 64.220],
    ["M9", 203.620, 44.220],
    ["M9", 203.620, 54.220],
    ["M9", 203.620, 64.220],
    ["M9", 211.620, 144.220],
    ["M9", 211.620, 154.220],
    ["M9", 211.620, 164.220],
    ["M9", 203.620, 144.220],
    ["M9", 203.620, 154.220],
    ["M9", 203.620, 164.220],
    ["M9", 259.620, 4.220],
    ["M9", 259.620, 14.220],
    ["M9", 251.620, 4.220],
    ["M9", 251.620, 14.220],
    ["M9", 259.620, 94.220],
    ["M9", 259.620, 104.220],
    ["M9", 259.620, 114.220],
    ["M9", 251.620, 94.220],
    ["M9", 251.620, 104.220],
    ["M9", 251.620, 114.220],
    ["M9", 259.620, 194.220],
    ["M9", 259.620, 204.220],
    ["M9", 251.620, 194.220],
    ["M9", 251.620, 204.220],
    ["M9", 307.620, 44.220],
    ["M9", 307.620, 54.220],
    ["M9", 307.620, 64.220],
    ["M9", 299.620, 44.220],
    ["M9", 299.620, 54.220],
    ["M9", 299.620, 64.220],
    ["M9", 307.620, 144.220],
    ["M9", 307.620, 154.220],
    ["M9", 307.620, 164.220],
    ["M9", 299.620, 144.220],
    ["M9", 299.620, 154.220],
    ["M9", 299.620, 164.220],
]
