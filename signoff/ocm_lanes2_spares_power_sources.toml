# Bump feed points of the power grid stage, copied from build/ocm_lanes2_spares/power_sources.toml by make.
[power.sources]
VDD = [
    ["M9", 15.620, 5.570],
    ["M9", 15.620, 15.570],
    ["M9", 7.620, 5.570],
    ["M9", 7.620, 15.570],
    ["M9", 15.620, 95.570],
    ["M9", 15.620, 105.570],
    ["M9", 15.620, 115.570],
    ["M9", 7.620, 95.570],
    ["M9", 7.620, 105.570],
    ["M9", 7.620, 115.570],
    ["M9", 15.620, 195.570],
    ["M9", 15.620, 205.570],
    ["M9", 7.620, 195.570],
    ["M9", 7.620, 205.570],
    ["M9", 63.620, 45.570],
    ["M9", 63.620, 55.570],
    ["M9", 63.620, 65.570],
    ["M9", 55.620, 45.570],
    ["M9", 55.620, 55.570],
    ["M9", 55.620, 65.570],
    ["M9", 63.620, 145.570],
    ["M9", 63.620, 155.570],
    ["M9", 63.620, 165.570],
    ["M9", 55.620, 145.570],
    ["M9", 55.620, 155.570],
    ["M9", 55.620, 165.570],
    ["M9", 111.620, 5.570],
    ["M9", 111.620, 15.570],
    ["M9", 103.620, 5.570],
    ["M9", 103.620, 15.570],
    ["M9", 111.620, 95.570],
    ["M9", 111.620, 105.570],
    ["M9", 111.620, 115.570],
    ["M9", 103.620, 95.570],
    ["M9", 103.620, 105.570],
    ["M9", 103.620, 115.570],
    ["M9", 111.620, 195.570],
    ["M9", 111.620, 205.570],
    ["M9", 103.620, 195.570],
    ["M9", 103.620, 205.570],
    ["M9", 167.620, 45.570],
    ["M9", 167.620, 55.570],
    ["M9", 167.620, 65.570],
    ["M9", 159.620, 45.570],
    ["M9", 159.620, 55.570],
    ["M9", 159.620, 65.570],
    ["M9", 151.620, 45.570],
    ["M9", 151.620, 55.570],
    ["M9", 151.620, 65.570],
    ["M9", 167.620, 145.570],
    ["M9", 167.620, 155.570],
    ["M9", 167.620, 165.570],
    ["M9", 159.620, 145.570],
    ["M9", 159.620, 155.570],
    ["M9", 159.620, 165.570],
    ["M9", 151.620, 145.570],
    ["M9", 151.620, 155.570],
    ["M9", 151.620, 165.570],
    ["M9", 215.620, 5.570],
    ["M9", 215.620, 15.570],
    ["M9", 207.620, 5.570],
    ["M9", 207.620, 15.570],
    ["M9", 199.620, 5.570],
    ["M9", 199.620, 15.570],
    ["M9", 215.620, 95.570],
    ["M9", 215.620, 105.570],
    ["M9", 215.620, 115.570],
    ["M9", 207.620, 95.570],
    ["M9", 207.620, 105.570],
    ["M9", 207.620, 115.570],
    ["M9", 199.620, 95.570],
    ["M9", 199.620, 105.570],
    ["M9", 199.620, 115.570],
    ["M9", 215.620, 195.570],
    ["M9", 215.620, 205.570],
    ["M9", 207.620, 195.570],
    ["M9", 207.620, 205.570],
    ["M9", 199.620, 195.570],
    ["M9", 199.620, 205.570],
    ["M9", 263.620, 45.570],
    ["M9", 263.620, 55.570],
    ["M9", 263.620, 65.570],
    ["M9", 255.620, 45.570],
    ["M9", 255.620, 55.570],
    ["M9", 255.620, 65.570],
    ["M9", 263.620, 145.570],
    ["M9", 263.620, 155.570],
    ["M9", 263.620, 165.570],
    ["M9", 255.620, 145.570],
    ["M9", 255.620, 155.570],
    ["M9", 255.620, 165.570],
    ["M9", 311.620, 5.570],
    ["M9", 311.620, 15.570],
    ["M9", 303.620, 5.570],
    ["M9", 303.620, 15.570],
    ["M9", 311.620, 95.570],
    ["M9", 311.620, 105.570],
    ["M9", 311.620, 115.570],
    ["M9", 303.620, 95.570],
    ["M9", 303.620, 105.570],
    ["M9", 303.620, 115.570],
    ["M9", 311.620, 195.570],
    ["M9", 311.620, 205.570],
    ["M9", 303.620, 195.570],
    ["M9", 303.620, 205.570],
]
VSS = [
    ["M9", 11.620, 45.570],
    ["M9", 11.620, 55.570],
    ["M9", 11.620, 65.570],
    ["M9", 3.620, 45.570],
    ["M9", 3.620, 55.570],
    ["M9", 3.620, 65.570],
    ["M9", 11.620, 145.570],
    ["M9", 11.620, 155.570],
    ["M9", 11.620, 165.570],
    ["M9", 3.620, 145.570],
    ["M9", 3.620, 155.570],
    ["M9", 3.620, 165.570],
    ["M9", 67.620, 5.570],
    ["M9", 67.620, 15.570],
    ["M9", 59.620, 5.570],
    ["M9", 59.620, 15.570],
    ["M9", 51.620, 5.570],
    ["M9", 51.620, 15.570],
    ["M9", 67.620, 95.570],
    ["M9", 67.620, 105.570],
    ["M9", 67.620, 115.570],
    ["M9", 59.620, 95.570],
    ["M9", 59.620, 105.570],
    ["M9", 59.620, 115.570],
    ["M9", 51.620, 95.570],
    ["M9", 51.620, 105.570],
    ["M9", 51.620, 115.570],
    ["M9", 67.620, 195.570],
    ["M9", 67.620, 205.570],
    ["M9", 59.620, 195.570],
    ["M9", 59.620, 205.570],
    ["M9", 51.620, 195.570],
    ["M9", 51.620, 205.570],
    ["M9", 115.620, 45.570],
    ["M9", 115.620, 55.570],
    ["M9", 115.620, 65.570],
    ["M9", 107.620, 45.570],
    ["M9", 107.620, 55.570],
    ["M9", 107.620, 65.570],
    ["M9", 99.620, 45.570],
    ["M9", 99.620, 55.570],
    ["M9", 99.620, 65.570],
    ["M9", 115.620, 145.570],
    ["M9", 115.620, 155.570],
    ["M9", 115.620, 165.570],
    ["M9", 107.620, 145.570],
    ["M9", 107.620, 155.570],
    ["M9", 107.620, 165.570],
    ["M9", 99.620, 145.570],
    ["M9", 99.620, 155.570],
    ["M9", 99.620, 165.570],
    ["M9", 163.620, 5.570],
    ["M9", 163.620, 15.570],
    ["M9", 155.620, 5.570],
    ["M9", 155.620, 15.570],
    ["M9", 163.620, 95.570],
    ["M9", 163.620, 105.570],
    ["M9", 163.620, 115.570],
    ["M9", 155.620, 95.570],
    ["M9", 155.620, 105.570],
    ["M9", 155.620, 115.570],
    ["M9", 163.620, 195.570],
    ["M9", 163.620, 205.570],
    ["M9", 155.620, 195.570],
    ["M9", 155.620, 205.570],
    ["M9", 211.620, 45.570],
    ["M9", 211.620, 55.570],
    ["M9", 211.620, 65.570],
    ["M9", 203.620, 45.570],
    ["M9", 203.620, 55.570],
    ["M9", 203.620, 65.570],
    ["M9", 211.620, 145.570],
    ["M9", 211.620, 155.570],
    ["M9", 211.620, 165.570],
    ["M9", 203.620, 145.570],
    ["M9", 203.620, 155.570],
    ["M9", 203.620, 165.570],
    ["M9", 267.620, 5.570],
    ["M9", 267.620, 15.570],
    ["M9", 259.620, 5.570],
    ["M9", 259.620, 15.570],
    ["M9", 251.620, 5.570],
    ["M9", 251.620, 15.570],
    ["M9", 267.620, 95.570],
    ["M9", 267.620, 105.570],
    ["M9", 267.620, 115.570],
    ["M9", 259.620, 95.570],
    ["M9", 259.620, 105.570],
    ["M9", 259.620, 115.570],
    ["M9", 251.620, 95.570],
    ["M9", 251.620, 105.570],
    ["M9", 251.620, 115.570],
    ["M9", 267.620, 195.570],
    ["M9", 267.620, 205.570],
    ["M9", 259.620, 195.570],
    ["M9", 259.620, 205.570],
    ["M9", 251.620, 195.570],
    ["M9", 251.620, 205.570],
    ["M9", 307.620, 45.570],
    ["M9", 307.620, 55.570],
    ["M9", 307.620, 65.570],
    ["M9", 299.620, 45.570],
    ["M9", 299.620, 55.570],
    ["M9", 299.620, 65.570],
    ["M9", 307.620, 145.570],
    ["M9", 307.620, 155.570],
    ["M9", 307.620, 165.570],
    ["M9", 299.620, 145.570],
    ["M9", 299.620, 155.570],
    ["M9", 299.620, 165.570],
]
