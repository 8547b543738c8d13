# Bump feed points of the power grid stage at the level's bump alignment, copied from build/ocm_lanes2_spares/power_sources.toml by make.
[power.sources]
VDD = [
    ["M9", 39.620, 20.570],
    ["M9", 39.620, 30.570],
    ["M9", 39.620, 40.570],
    ["M9", 31.620, 20.570],
    ["M9", 31.620, 30.570],
    ["M9", 31.620, 40.570],
    ["M9", 23.620, 20.570],
    ["M9", 23.620, 30.570],
    ["M9", 23.620, 40.570],
    ["M9", 39.620, 120.570],
    ["M9", 39.620, 130.570],
    ["M9", 39.620, 140.570],
    ["M9", 31.620, 120.570],
    ["M9", 31.620, 130.570],
    ["M9", 31.620, 140.570],
    ["M9", 23.620, 120.570],
    ["M9", 23.620, 130.570],
    ["M9", 23.620, 140.570],
    ["M9", 87.620, 70.570],
    ["M9", 87.620, 80.570],
    ["M9", 87.620, 90.570],
    ["M9", 79.620, 70.570],
    ["M9", 79.620, 80.570],
    ["M9", 79.620, 90.570],
    ["M9", 87.620, 170.570],
    ["M9", 87.620, 180.570],
    ["M9", 87.620, 190.570],
    ["M9", 79.620, 170.570],
    ["M9", 79.620, 180.570],
    ["M9", 79.620, 190.570],
    ["M9", 135.620, 20.570],
    ["M9", 135.620, 30.570],
    ["M9", 135.620, 40.570],
    ["M9", 127.620, 20.570],
    ["M9", 127.620, 30.570],
    ["M9", 127.620, 40.570],
    ["M9", 135.620, 120.570],
    ["M9", 135.620, 130.570],
    ["M9", 135.620, 140.570],
    ["M9", 127.620, 120.570],
    ["M9", 127.620, 130.570],
    ["M9", 127.620, 140.570],
    ["M9", 191.620, 70.570],
    ["M9", 191.620, 80.570],
    ["M9", 191.620, 90.570],
    ["M9", 183.620, 70.570],
    ["M9", 183.620, 80.570],
    ["M9", 183.620, 90.570],
    ["M9", 175.620, 70.570],
    ["M9", 175.620, 80.570],
    ["M9", 175.620, 90.570],
    ["M9", 191.620, 170.570],
    ["M9", 191.620, 180.570],
    ["M9", 191.620, 190.570],
    ["M9", 183.620, 170.570],
    ["M9", 183.620, 180.570],
    ["M9", 183.620, 190.570],
    ["M9", 175.620, 170.570],
    ["M9", 175.620, 180.570],
    ["M9", 175.620, 190.570],
    ["M9", 239.620, 20.570],
    ["M9", 239.620, 30.570],
    ["M9", 239.620, 40.570],
    ["M9", 231.620, 20.570],
    ["M9", 231.620, 30.570],
    ["M9", 231.620, 40.570],
    ["M9", 223.620, 20.570],
    ["M9", 223.620, 30.570],
    ["M9", 223.620, 40.570],
    ["M9", 239.620, 120.570],
    ["M9", 239.620, 130.570],
    ["M9", 239.620, 140.570],
    ["M9", 231.620, 120.570],
    ["M9", 231.620, 130.570],
    ["M9", 231.620, 140.570],
    ["M9", 223.620, 120.570],
    ["M9", 223.620, 130.570],
    ["M9", 223.620, 140.570],
    ["M9", 287.620, 70.570],
    ["M9", 287.620, 80.570],
    ["M9", 287.620, 90.570],
    ["M9", 279.620, 70.570],
    ["M9", 279.620, 80.570],
    ["M9", 279.620, 90.570],
    ["M9", 287.620, 170.570],
    ["M9", 287.620, 180.570],
    ["M9", 287.620, 190.570],
    ["M9", 279.620, 170.570],
    ["M9", 279.620, 180.570],
    ["M9", 279.620, 190.570],
]
VSS = [
    ["M9", 35.620, 70.570],
    ["M9", 35.620, 80.570],
    ["M9", 35.620, 90.570],
    ["M9", 27.620, 70.570],
    ["M9", 27.620, 80.570],
    ["M9", 27.620, 90.570],
    ["M9", 35.620, 170.570],
    ["M9", 35.620, 180.570],
    ["M9", 35.620, 190.570],
    ["M9", 27.620, 170.570],
    ["M9", 27.620, 180.570],
    ["M9", 27.620, 190.570],
    ["M9", 91.620, 20.570],
    ["M9", 91.620, 30.570],
    ["M9", 91.620, 40.570],
    ["M9", 83.620, 20.570],
    ["M9", 83.620, 30.570],
    ["M9", 83.620, 40.570],
    ["M9", 75.620, 20.570],
    ["M9", 75.620, 30.570],
    ["M9", 75.620, 40.570],
    ["M9", 91.620, 120.570],
    ["M9", 91.620, 130.570],
    ["M9", 91.620, 140.570],
    ["M9", 83.620, 120.570],
    ["M9", 83.620, 130.570],
    ["M9", 83.620, 140.570],
    ["M9", 75.620, 120.570],
    ["M9", 75.620, 130.570],
    ["M9", 75.620, 140.570],
    ["M9", 139.620, 70.570],
    ["M9", 139.620, 80.570],
    ["M9", 139.620, 90.570],
    ["M9", 131.620, 70.570],
    ["M9", 131.620, 80.570],
    ["M9", 131.620, 90.570],
    ["M9", 123.620, 70.570],
    ["M9", 123.620, 80.570],
    ["M9", 123.620, 90.570],
    ["M9", 139.620, 170.570],
    ["M9", 139.620, 180.570],
    ["M9", 139.620, 190.570],
    ["M9", 131.620, 170.570],
    ["M9", 131.620, 180.570],
    ["M9", 131.620, 190.570],
    ["M9", 123.620, 170.570],
    ["M9", 123.620, 180.570],
    ["M9", 123.620, 190.570],
    ["M9", 187.620, 20.570],
    ["M9", 187.620, 30.570],
    ["M9", 187.620, 40.570],
    ["M9", 179.620, 20.570],
    ["M9", 179.620, 30.570],
    ["M9", 179.620, 40.570],
    ["M9", 187.620, 120.570],
    ["M9", 187.620, 130.570],
    ["M9", 187.620, 140.570],
    ["M9", 179.620, 120.570],
    ["M9", 179.620, 130.570],
    ["M9", 179.620, 140.570],
    ["M9", 235.620, 70.570],
    ["M9", 235.620, 80.570],
    ["M9", 235.620, 90.570],
    ["M9", 227.620, 70.570],
    ["M9", 227.620, 80.570],
    ["M9", 227.620, 90.570],
    ["M9", 235.620, 170.570],
    ["M9", 235.620, 180.570],
    ["M9", 235.620, 190.570],
    ["M9", 227.620, 170.570],
    ["M9", 227.620, 180.570],
    ["M9", 227.620, 190.570],
    ["M9", 291.620, 20.570],
    ["M9", 291.620, 30.570],
    ["M9", 291.620, 40.570],
    ["M9", 283.620, 20.570],
    ["M9", 283.620, 30.570],
    ["M9", 283.620, 40.570],
    ["M9", 275.620, 20.570],
    ["M9", 275.620, 30.570],
    ["M9", 275.620, 40.570],
    ["M9", 291.620, 120.570],
    ["M9", 291.620, 130.570],
    ["M9", 291.620, 140.570],
    ["M9", 283.620, 120.570],
    ["M9", 283.620, 130.570],
    ["M9", 283.620, 140.570],
    ["M9", 275.620, 120.570],
    ["M9", 275.620, 130.570],
    ["M9", 275.620, 140.570],
]
