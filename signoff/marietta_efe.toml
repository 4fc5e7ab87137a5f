# ===========================================================================
# marietta_efe.toml : sign-off configuration of the top level
# ===========================================================================
include = "signoff/marietta_efe.limits.toml"
design  = "designs/marietta_efe.json"
patience = 4

[files]
synth = "build/marietta_efe/synth.v"
odb   = "build/marietta_efe/final.odb"
gds   = "build/marietta_efe/final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/marietta_efe.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/marietta_efe.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "efe_lane"
lef  = "build/efe_lane/abstract/efe_lane.lef"
gds  = "build/efe_lane/final.gds"
lib  = { slow = "build/efe_lane/abstract/efe_lane_slow.lib", typical = "build/efe_lane/abstract/efe_lane_typical.lib", fast = "build/efe_lane/abstract/efe_lane_fast.lib" }

[[macro]]
name = "efe_tx"
lef  = "build/efe_tx/abstract/efe_tx.lef"
gds  = "build/efe_tx/final.gds"
lib  = { slow = "build/efe_tx/abstract/efe_tx_slow.lib", typical = "build/efe_tx/abstract/efe_tx_typical.lib", fast = "build/efe_tx/abstract/efe_tx_fast.lib" }

# power
# The block is fed from bumps, VDD and VSS at 50 um per rail, each modeled
# as points on its rail's M9 straps under a 16 um pad.
[power]
# bump sources: written by scripts/bump_sources.py
sources.VDD = [["M9", 19.9, 16.58], ["M9", 19.9, 24.58], ["M9", 25.3, 16.58], ["M9", 25.3, 24.58], ["M9", 30.7, 16.58], ["M9", 30.7, 24.58], ["M9", 19.9, 66.58], ["M9", 19.9, 74.58], ["M9", 25.3, 66.58], ["M9", 25.3, 74.58], ["M9", 30.7, 66.58], ["M9", 30.7, 74.58], ["M9", 19.9, 116.58], ["M9", 19.9, 124.58], ["M9", 25.3, 116.58], ["M9", 25.3, 124.58], ["M9", 30.7, 116.58], ["M9", 30.7, 124.58], ["M9", 19.9, 166.58], ["M9", 19.9, 174.58], ["M9", 25.3, 166.58], ["M9", 25.3, 174.58], ["M9", 30.7, 166.58], ["M9", 30.7, 174.58], ["M9", 41.5, 41.58], ["M9", 41.5, 49.58], ["M9", 46.9, 41.58], ["M9", 46.9, 49.58], ["M9", 52.3, 41.58], ["M9", 52.3, 49.58], ["M9", 41.5, 91.58], ["M9", 41.5, 99.58], ["M9", 46.9, 91.58], ["M9", 46.9, 99.58], ["M9", 52.3, 91.58], ["M9", 52.3, 99.58], ["M9", 41.5, 141.58], ["M9", 41.5, 149.58], ["M9", 46.9, 141.58], ["M9", 46.9, 149.58], ["M9", 52.3, 141.58], ["M9", 52.3, 149.58], ["M9", 68.5, 16.58], ["M9", 68.5, 24.58], ["M9", 73.9, 16.58], ["M9", 73.9, 24.58], ["M9", 79.3, 16.58], ["M9", 79.3, 24.58], ["M9", 68.5, 66.58], ["M9", 68.5, 74.58], ["M9", 73.9, 66.58], ["M9", 73.9, 74.58], ["M9", 79.3, 66.58], ["M9", 79.3, 74.58], ["M9", 68.5, 116.58], ["M9", 68.5, 124.58], ["M9", 73.9, 116.58], ["M9", 73.9, 124.58], ["M9", 79.3, 116.58], ["M9", 79.3, 124.58], ["M9", 68.5, 166.58], ["M9", 68.5, 174.58], ["M9", 73.9, 166.58], ["M9", 73.9, 174.58], ["M9", 79.3, 166.58], ["M9", 79.3, 174.58], ["M9", 95.5, 41.58], ["M9", 95.5, 49.58], ["M9", 100.9, 41.58], ["M9", 100.9, 49.58], ["M9", 106.3, 41.58], ["M9", 106.3, 49.58], ["M9", 95.5, 91.58], ["M9", 95.5, 99.58], ["M9", 100.9, 91.58], ["M9", 100.9, 99.58], ["M9", 106.3, 91.58], ["M9", 106.3, 99.58], ["M9", 95.5, 141.58], ["M9", 95.5, 149.58], ["M9", 100.9, 141.58], ["M9", 100.9, 149.58], ["M9", 106.3, 141.58], ["M9", 106.3, 149.58], ["M9", 117.1, 16.58], ["M9", 117.1, 24.58], ["M9", 122.5, 16.58], ["M9", 122.5, 24.58], ["M9", 127.9, 16.58], ["M9", 127.9, 24.58], ["M9", 117.1, 66.58], ["M9", 117.1, 74.58], ["M9", 122.5, 66.58], ["M9", 122.5, 74.58], ["M9", 127.9, 66.58], ["M9", 127.9, 74.58], ["M9", 117.1, 116.58], ["M9", 117.1, 124.58], ["M9", 122.5, 116.58], ["M9", 122.5, 124.58], ["M9", 127.9, 116.58], ["M9", 127.9, 124.58], ["M9", 117.1, 166.58], ["M9", 117.1, 174.58], ["M9", 122.5, 166.58], ["M9", 122.5, 174.58], ["M9", 127.9, 166.58], ["M9", 127.9, 174.58], ["M9", 144.1, 41.58], ["M9", 144.1, 49.58], ["M9", 149.5, 41.58], ["M9", 149.5, 49.58], ["M9", 154.9, 41.58], ["M9", 154.9, 49.58], ["M9", 144.1, 91.58], ["M9", 144.1, 99.58], ["M9", 149.5, 91.58], ["M9", 149.5, 99.58], ["M9", 154.9, 91.58], ["M9", 154.9, 99.58], ["M9", 144.1, 141.58], ["M9", 144.1, 149.58], ["M9", 149.5, 141.58], ["M9", 149.5, 149.58], ["M9", 154.9, 141.58], ["M9", 154.9, 149.58], ["M9", 171.1, 16.58], ["M9", 171.1, 24.58], ["M9", 176.5, 16.58], ["M9", 176.5, 24.58], ["M9", 181.9, 16.58], ["M9", 181.9, 24.58], ["M9", 171.1, 66.58], ["M9", 171.1, 74.58], ["M9", 176.5, 66.58], ["M9", 176.5, 74.58], ["M9", 181.9, 66.58], ["M9", 181.9, 74.58], ["M9", 171.1, 116.58], ["M9", 171.1, 124.58], ["M9", 176.5, 116.58], ["M9", 176.5, 124.58], ["M9", 181.9, 116.58], ["M9", 181.9, 124.58], ["M9", 171.1, 166.58], ["M9", 171.1, 174.58], ["M9", 176.5, 166.58], ["M9", 176.5, 174.58], ["M9", 181.9, 166.58], ["M9", 181.9, 174.58], ["M9", 192.7, 41.58], ["M9", 192.7, 49.58], ["M9", 198.1, 41.58], ["M9", 198.1, 49.58], ["M9", 203.5, 41.58], ["M9", 203.5, 49.58], ["M9", 192.7, 91.58], ["M9", 192.7, 99.58], ["M9", 198.1, 91.58], ["M9", 198.1, 99.58], ["M9", 203.5, 91.58], ["M9", 203.5, 99.58], ["M9", 192.7, 141.58], ["M9", 192.7, 149.58], ["M9", 198.1, 141.58], ["M9", 198.1, 149.58], ["M9", 203.5, 141.58], ["M9", 203.5, 149.58], ["M9", 219.7, 16.58], ["M9", 219.7, 24.58], ["M9", 225.1, 16.58], ["M9", 225.1, 24.58], ["M9", 230.5, 16.58], ["M9", 230.5, 24.58], ["M9", 219.7, 66.58], ["M9", 219.7, 74.58], ["M9", 225.1, 66.58], ["M9", 225.1, 74.58], ["M9", 230.5, 66.58], ["M9", 230.5, 74.58], ["M9", 219.7, 116.58], ["M9", 219.7, 124.58], ["M9", 225.1, 116.58], ["M9", 225.1, 124.58], ["M9", 230.5, 116.58], ["M9", 230.5, 124.58], ["M9", 219.7, 166.58], ["M9", 219.7, 174.58], ["M9", 225.1, 166.58], ["M9", 225.1, 174.58], ["M9", 230.5, 166.58], ["M9", 230.5, 174.58], ["M9", 241.3, 41.58], ["M9", 241.3, 49.58], ["M9", 246.7, 41.58], ["M9", 246.7, 49.58], ["M9", 252.1, 41.58], ["M9", 252.1, 49.58], ["M9", 241.3, 91.58], ["M9", 241.3, 99.58], ["M9", 246.7, 91.58], ["M9", 246.7, 99.58], ["M9", 252.1, 91.58], ["M9", 252.1, 99.58], ["M9", 241.3, 141.58], ["M9", 241.3, 149.58], ["M9", 246.7, 141.58], ["M9", 246.7, 149.58], ["M9", 252.1, 141.58], ["M9", 252.1, 149.58], ["M9", 268.3, 16.58], ["M9", 268.3, 24.58], ["M9", 273.7, 16.58], ["M9", 273.7, 24.58], ["M9", 279.1, 16.58], ["M9", 279.1, 24.58], ["M9", 268.3, 66.58], ["M9", 268.3, 74.58], ["M9", 273.7, 66.58], ["M9", 273.7, 74.58], ["M9", 279.1, 66.58], ["M9", 279.1, 74.58], ["M9", 268.3, 116.58], ["M9", 268.3, 124.58], ["M9", 273.7, 116.58], ["M9", 273.7, 124.58], ["M9", 279.1, 116.58], ["M9", 279.1, 124.58], ["M9", 268.3, 166.58], ["M9", 268.3, 174.58], ["M9", 273.7, 166.58], ["M9", 273.7, 174.58], ["M9", 279.1, 166.58], ["M9", 279.1, 174.58], ["M9", 295.3, 41.58], ["M9", 295.3, 49.58], ["M9", 300.7, 41.58], ["M9", 300.7, 49.58], ["M9", 306.1, 41.58], ["M9", 306.1, 49.58], ["M9", 295.3, 91.58], ["M9", 295.3, 99.58], ["M9", 300.7, 91.58], ["M9", 300.7, 99.58], ["M9", 306.1, 91.58], ["M9", 306.1, 99.58], ["M9", 295.3, 141.58], ["M9", 295.3, 149.58], ["M9", 300.7, 141.58], ["M9", 300.7, 149.58], ["M9", 306.1, 141.58], ["M9", 306.1, 149.58], ["M9", 316.9, 16.58], ["M9", 316.9, 24.58], ["M9", 322.3, 16.58], ["M9", 322.3, 24.58], ["M9", 327.7, 16.58], ["M9", 327.7, 24.58], ["M9", 316.9, 66.58], ["M9", 316.9, 74.58], ["M9", 322.3, 66.58], ["M9", 322.3, 74.58], ["M9", 327.7, 66.58], ["M9", 327.7, 74.58], ["M9", 316.9, 116.58], ["M9", 316.9, 124.58], ["M9", 322.3, 116.58], ["M9", 322.3, 124.58], ["M9", 327.7, 116.58], ["M9", 327.7, 124.58], ["M9", 316.9, 166.58], ["M9", 316.9, 174.58], ["M9", 322.3, 166.58], ["M9", 322.3, 174.58], ["M9", 327.7, 166.58], ["M9", 327.7, 174.58], ["M9", 343.9, 41.58], ["M9", 343.9, 49.58], ["M9", 349.3, 41.58], ["M9", 349.3, 49.58], ["M9", 354.7, 41.58], ["M9", 354.7, 49.58], ["M9", 343.9, 91.58], ["M9", 343.9, 99.58], ["M9", 349.3, 91.58], ["M9", 349.3, 99.58], ["M9", 354.7, 91.58], ["M9", 354.7, 99.58], ["M9", 343.9, 141.58], ["M9", 343.9, 149.58], ["M9", 349.3, 141.58], ["M9", 349.3, 149.58], ["M9", 354.7, 141.58], ["M9", 354.7, 149.58]]
sources.VSS = [["M9", 17.2, 41.58], ["M9", 17.2, 49.58], ["M9", 22.6, 41.58], ["M9", 22.6, 49.58], ["M9", 28.0, 41.58], ["M9", 28.0, 49.58], ["M9", 17.2, 91.58], ["M9", 17.2, 99.58], ["M9", 22.6, 91.58], ["M9", 22.6, 99.58], ["M9", 28.0, 91.58], ["M9", 28.0, 99.58], ["M9", 17.2, 141.58], ["M9", 17.2, 149.58], ["M9", 22.6, 141.58], ["M9", 22.6, 149.58], ["M9", 28.0, 141.58], ["M9", 28.0, 149.58], ["M9", 44.2, 16.58], ["M9", 44.2, 24.58], ["M9", 49.6, 16.58], ["M9", 49.6, 24.58], ["M9", 55.0, 16.58], ["M9", 55.0, 24.58], ["M9", 44.2, 66.58], ["M9", 44.2, 74.58], ["M9", 49.6, 66.58], ["M9", 49.6, 74.58], ["M9", 55.0, 66.58], ["M9", 55.0, 74.58], ["M9", 44.2, 116.58], ["M9", 44.2, 124.58], ["M9", 49.6, 116.58], ["M9", 49.6, 124.58], ["M9", 55.0, 116.58], ["M9", 55.0, 124.58], ["M9", 44.2, 166.58], ["M9", 44.2, 174.58], ["M9", 49.6, 166.58], ["M9", 49.6, 174.58], ["M9", 55.0, 166.58], ["M9", 55.0, 174.58], ["M9", 71.2, 41.58], ["M9", 71.2, 49.58], ["M9", 76.6, 41.58], ["M9", 76.6, 49.58], ["M9", 82.0, 41.58], ["M9", 82.0, 49.58], ["M9", 71.2, 91.58], ["M9", 71.2, 99.58], ["M9", 76.6, 91.58], ["M9", 76.6, 99.58], ["M9", 82.0, 91.58], ["M9", 82.0, 99.58], ["M9", 71.2, 141.58], ["M9", 71.2, 149.58], ["M9", 76.6, 141.58], ["M9", 76.6, 149.58], ["M9", 82.0, 141.58], ["M9", 82.0, 149.58], ["M9", 92.8, 16.58], ["M9", 92.8, 24.58], ["M9", 98.2, 16.58], ["M9", 98.2, 24.58], ["M9", 103.6, 16.58], ["M9", 103.6, 24.58], ["M9", 92.8, 66.58], ["M9", 92.8, 74.58], ["M9", 98.2, 66.58], ["M9", 98.2, 74.58], ["M9", 103.6, 66.58], ["M9", 103.6, 74.58], ["M9", 92.8, 116.58], ["M9", 92.8, 124.58], ["M9", 98.2, 116.58], ["M9", 98.2, 124.58], ["M9", 103.6, 116.58], ["M9", 103.6, 124.58], ["M9", 92.8, 166.58], ["M9", 92.8, 174.58], ["M9", 98.2, 166.58], ["M9", 98.2, 174.58], ["M9", 103.6, 166.58], ["M9", 103.6, 174.58], ["M9", 119.8, 41.58], ["M9", 119.8, 49.58], ["M9", 125.2, 41.58], ["M9", 125.2, 49.58], ["M9", 130.6, 41.58], ["M9", 130.6, 49.58], ["M9", 119.8, 91.58], ["M9", 119.8, 99.58], ["M9", 125.2, 91.58], ["M9", 125.2, 99.58], ["M9", 130.6, 91.58], ["M9", 130.6, 99.58], ["M9", 119.8, 141.58], ["M9", 119.8, 149.58], ["M9", 125.2, 141.58], ["M9", 125.2, 149.58], ["M9", 130.6, 141.58], ["M9", 130.6, 149.58], ["M9", 141.4, 16.58], ["M9", 141.4, 24.58], ["M9", 146.8, 16.58], ["M9", 146.8, 24.58], ["M9", 152.2, 16.58], ["M9", 152.2, 24.58], ["M9", 141.4, 66.58], ["M9", 141.4, 74.58], ["M9", 146.8, 66.58], ["M9", 146.8, 74.58], ["M9", 152.2, 66.58], ["M9", 152.2, 74.58], ["M9", 141.4, 116.58], ["M9", 141.4, 124.58], ["M9", 146.8, 116.58], ["M9", 146.8, 124.58], ["M9", 152.2, 116.58], ["M9", 152.2, 124.58], ["M9", 141.4, 166.58], ["M9", 141.4, 174.58], ["M9", 146.8, 166.58], ["M9", 146.8, 174.58], ["M9", 152.2, 166.58], ["M9", 152.2, 174.58], ["M9", 168.4, 41.58], ["M9", 168.4, 49.58], ["M9", 173.8, 41.58], ["M9", 173.8, 49.58], ["M9", 179.2, 41.58], ["M9", 179.2, 49.58], ["M9", 168.4, 91.58], ["M9", 168.4, 99.58], ["M9", 173.8, 91.58], ["M9", 173.8, 99.58], ["M9", 179.2, 91.58], ["M9", 179.2, 99.58], ["M9", 168.4, 141.58], ["M9", 168.4, 149.58], ["M9", 173.8, 141.58], ["M9", 173.8, 149.58], ["M9", 179.2, 141.58], ["M9", 179.2, 149.58], ["M9", 195.4, 16.58], ["M9", 195.4, 24.58], ["M9", 200.8, 16.58], ["M9", 200.8, 24.58], ["M9", 206.2, 16.58], ["M9", 206.2, 24.58], ["M9", 195.4, 66.58], ["M9", 195.4, 74.58], ["M9", 200.8, 66.58], ["M9", 200.8, 74.58], ["M9", 206.2, 66.58], ["M9", 206.2, 74.58], ["M9", 195.4, 116.58], ["M9", 195.4, 124.58], ["M9", 200.8, 116.58], ["M9", 200.8, 124.58], ["M9", 206.2, 116.58], ["M9", 206.2, 124.58], ["M9", 195.4, 166.58], ["M9", 195.4, 174.58], ["M9", 200.8, 166.58], ["M9", 200.8, 174.58], ["M9", 206.2, 166.58], ["M9", 206.2, 174.58], ["M9", 217.0, 41.58], ["M9", 217.0, 49.58], ["M9", 222.4, 41.58], ["M9", 222.4, 49.58], ["M9", 227.8, 41.58], ["M9", 227.8, 49.58], ["M9", 217.0, 91.58], ["M9", 217.0, 99.58], ["M9", 222.4, 91.58], ["M9", 222.4, 99.58], ["M9", 227.8, 91.58], ["M9", 227.8, 99.58], ["M9", 217.0, 141.58], ["M9", 217.0, 149.58], ["M9", 222.4, 141.58], ["M9", 222.4, 149.58], ["M9", 227.8, 141.58], ["M9", 227.8, 149.58], ["M9", 244.0, 16.58], ["M9", 244.0, 24.58], ["M9", 249.4, 16.58], ["M9", 249.4, 24.58], ["M9", 254.8, 16.58], ["M9", 254.8, 24.58], ["M9", 244.0, 66.58], ["M9", 244.0, 74.58], ["M9", 249.4, 66.58], ["M9", 249.4, 74.58], ["M9", 254.8, 66.58], ["M9", 254.8, 74.58], ["M9", 244.0, 116.58], ["M9", 244.0, 124.58], ["M9", 249.4, 116.58], ["M9", 249.4, 124.58], ["M9", 254.8, 116.58], ["M9", 254.8, 124.58], ["M9", 244.0, 166.58], ["M9", 244.0, 174.58], ["M9", 249.4, 166.58], ["M9", 249.4, 174.58], ["M9", 254.8, 166.58], ["M9", 254.8, 174.58], ["M9", 271.0, 41.58], ["M9", 271.0, 49.58], ["M9", 276.4, 41.58], ["M9", 276.4, 49.58], ["M9", 281.8, 41.58], ["M9", 281.8, 49.58], ["M9", 271.0, 91.58], ["M9", 271.0, 99.58], ["M9", 276.4, 91.58], ["M9", 276.4, 99.58], ["M9", 281.8, 91.58], ["M9", 281.8, 99.58], ["M9", 271.0, 141.58], ["M9", 271.0, 149.58], ["M9", 276.4, 141.58], ["M9", 276.4, 149.58], ["M9", 281.8, 141.58], ["M9", 281.8, 149.58], ["M9", 292.6, 16.58], ["M9", 292.6, 24.58], ["M9", 298.0, 16.58], ["M9", 298.0, 24.58], ["M9", 303.4, 16.58], ["M9", 303.4, 24.58], ["M9", 292.6, 66.58], ["M9", 292.6, 74.58], ["M9", 298.0, 66.58], ["M9", 298.0, 74.58], ["M9", 303.4, 66.58], ["M9", 303.4, 74.58], ["M9", 292.6, 116.58], ["M9", 292.6, 124.58], ["M9", 298.0, 116.58], ["M9", 298.0, 124.58], ["M9", 303.4, 116.58], ["M9", 303.4, 124.58], ["M9", 292.6, 166.58], ["M9", 292.6, 174.58], ["M9", 298.0, 166.58], ["M9", 298.0, 174.58], ["M9", 303.4, 166.58], ["M9", 303.4, 174.58], ["M9", 319.6, 41.58], ["M9", 319.6, 49.58], ["M9", 325.0, 41.58], ["M9", 325.0, 49.58], ["M9", 330.4, 41.58], ["M9", 330.4, 49.58], ["M9", 319.6, 91.58], ["M9", 319.6, 99.58], ["M9", 325.0, 91.58], ["M9", 325.0, 99.58], ["M9", 330.4, 91.58], ["M9", 330.4, 99.58], ["M9", 319.6, 141.58], ["M9", 319.6, 149.58], ["M9", 325.0, 141.58], ["M9", 325.0, 149.58], ["M9", 330.4, 141.58], ["M9", 330.4, 149.58], ["M9", 341.2, 16.58], ["M9", 341.2, 24.58], ["M9", 346.6, 16.58], ["M9", 346.6, 24.58], ["M9", 352.0, 16.58], ["M9", 352.0, 24.58], ["M9", 341.2, 66.58], ["M9", 341.2, 74.58], ["M9", 346.6, 66.58], ["M9", 346.6, 74.58], ["M9", 352.0, 66.58], ["M9", 352.0, 74.58], ["M9", 341.2, 116.58], ["M9", 341.2, 124.58], ["M9", 346.6, 116.58], ["M9", 346.6, 124.58], ["M9", 352.0, 116.58], ["M9", 352.0, 124.58], ["M9", 341.2, 166.58], ["M9", 341.2, 174.58], ["M9", 346.6, 166.58], ["M9", 346.6, 174.58], ["M9", 352.0, 166.58], ["M9", 352.0, 174.58]]
# end of bump sources

# scan
[[inserted]]
hold   = { scan_en = 0, "u_lane*/scan_in" = 0, "u_tx/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and a chain through a partition enters it from a top register beside its scan_in pin, which the RTL does not have; with scan_en at 0 a partition's scan input reaches only scan flops in capture, so it is held at 0 on both sides; the RTL declares the ports only"
