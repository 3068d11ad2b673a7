# written by signoff/bump_sources.tcl from the M9 straps of the layout
[power]
sources.VDD = [
    ["M9", 31.910, 17.800],
    ["M9", 31.910, 19.400],
    ["M9", 31.910, 21.000],
    ["M9", 31.910, 22.600],
    ["M9", 31.910, 24.200],
    ["M9", 31.910, 25.800],
    ["M9", 31.910, 27.400],
    ["M9", 31.910, 29.000],
    ["M9", 31.910, 30.600],
    ["M9", 31.910, 32.200],
    ["M9", 21.110, 17.800],
    ["M9", 21.110, 19.400],
    ["M9", 21.110, 21.000],
    ["M9", 21.110, 22.600],
    ["M9", 21.110, 24.200],
    ["M9", 21.110, 25.800],
    ["M9", 21.110, 27.400],
    ["M9", 21.110, 29.000],
    ["M9", 21.110, 30.600],
    ["M9", 21.110, 32.200],
    ["M9", 31.910, 117.800],
    ["M9", 31.910, 119.400],
    ["M9", 31.910, 121.000],
    ["M9", 31.910, 122.600],
    ["M9", 31.910, 124.200],
    ["M9", 31.910, 125.800],
    ["M9", 31.910, 127.400],
    ["M9", 31.910, 129.000],
    ["M9", 31.910, 130.600],
    ["M9", 31.910, 132.200],
    ["M9", 21.110, 117.800],
    ["M9", 21.110, 119.400],
    ["M9", 21.110, 121.000],
    ["M9", 21.110, 122.600],
    ["M9", 21.110, 124.200],
    ["M9", 21.110, 125.800],
    ["M9", 21.110, 127.400],
    ["M9", 21.110, 129.000],
    ["M9", 21.110, 130.600],
    ["M9", 21.110, 132.200],
    ["M9", 75.110, 67.800],
    ["M9", 75.110, 69.400],
    ["M9", 75.110, 71.000],
    ["M9", 75.110, 72.600],
    ["M9", 75.110, 74.200],
    ["M9", 75.110, 75.800],
    ["M9", 75.110, 77.400],
    ["M9", 75.110, 79.000],
    ["M9", 75.110, 80.600],
    ["M9", 75.110, 82.200],
    ["M9", 129.110, 17.800],
    ["M9", 129.110, 19.400],
    ["M9", 129.110, 21.000],
    ["M9", 129.110, 22.600],
    ["M9", 129.110, 24.200],
    ["M9", 129.110, 25.800],
    ["M9", 129.110, 27.400],
    ["M9", 129.110, 29.000],
    ["M9", 129.110, 30.600],
    ["M9", 129.110, 32.200],
    ["M9", 118.310, 17.800],
    ["M9", 118.310, 19.400],
    ["M9", 118.310, 21.000],
    ["M9", 118.310, 22.600],
    ["M9", 118.310, 24.200],
    ["M9", 118.310, 25.800],
    ["M9", 118.310, 27.400],
    ["M9", 118.310, 29.000],
    ["M9", 118.310, 30.600],
    ["M9", 118.310, 32.200],
    ["M9", 129.110, 117.800],
    ["M9", 129.110, 119.400],
    ["M9", 129.110, 121.000],
    ["M9", 129.110, 122.600],
    ["M9", 129.110, 124.200],
    ["M9", 129.110, 125.800],
    ["M9", 129.110, 127.400],
    ["M9", 129.110, 129.000],
    ["M9", 129.110, 130.600],
    ["M9", 129.110, 132.200],
    ["M9", 118.310, 117.800],
    ["M9", 118.310, 119.400],
    ["M9", 118.310, 121.000],
    ["M9", 118.310, 122.600],
    ["M9", 118.310, 124.200],
    ["M9", 118.310, 125.800],
    ["M9", 118.310, 127.400],
    ["M9", 118.310, 129.000],
    ["M9", 118.310, 130.600],
    ["M9", 118.310, 132.200],
    ["M9", 182.655, 67.800],
    ["M9", 182.655, 69.400],
    ["M9", 182.655, 71.000],
    ["M9", 182.655, 72.600],
    ["M9", 182.655, 74.200],
    ["M9", 182.655, 75.800],
    ["M9", 182.655, 77.400],
    ["M9", 182.655, 79.000],
    ["M9", 182.655, 80.600],
    ["M9", 182.655, 82.200],
    ["M9", 172.310, 67.800],
    ["M9", 172.310, 69.400],
    ["M9", 172.310, 71.000],
    ["M9", 172.310, 72.600],
    ["M9", 172.310, 74.200],
    ["M9", 172.310, 75.800],
    ["M9", 172.310, 77.400],
    ["M9", 172.310, 79.000],
    ["M9", 172.310, 80.600],
    ["M9", 172.310, 82.200],
    ["M9", 226.310, 17.800],
    ["M9", 226.310, 19.400],
    ["M9", 226.310, 21.000],
    ["M9", 226.310, 22.600],
    ["M9", 226.310, 24.200],
    ["M9", 226.310, 25.800],
    ["M9", 226.310, 27.400],
    ["M9", 226.310, 29.000],
    ["M9", 226.310, 30.600],
    ["M9", 226.310, 32.200],
    ["M9", 226.310, 117.800],
    ["M9", 226.310, 119.400],
    ["M9", 226.310, 121.000],
    ["M9", 226.310, 122.600],
    ["M9", 226.310, 124.200],
    ["M9", 226.310, 125.800],
    ["M9", 226.310, 127.400],
    ["M9", 226.310, 129.000],
    ["M9", 226.310, 130.600],
    ["M9", 226.310, 132.200],
]
sources.VSS = [
    ["M9", 26.510, 67.800],
    ["M9", 26.510, 69.400],
    ["M9", 26.510, 71.000],
    ["M9", 26.510, 72.600],
    ["M9", 26.510, 74.200],
    ["M9", 26.510, 75.800],
    ["M9", 26.510, 77.400],
    ["M9", 26.510, 79.000],
    ["M9", 26.510, 80.600],
    ["M9", 26.510, 82.200],
    ["M9", 80.510, 17.800],
    ["M9", 80.510, 19.400],
    ["M9", 80.510, 21.000],
    ["M9", 80.510, 22.600],
    ["M9", 80.510, 24.200],
    ["M9", 80.510, 25.800],
    ["M9", 80.510, 27.400],
    ["M9", 80.510, 29.000],
    ["M9", 80.510, 30.600],
    ["M9", 80.510, 32.200],
    ["M9", 69.710, 17.800],
    ["M9", 69.710, 19.400],
    ["M9", 69.710, 21.000],
    ["M9", 69.710, 22.600],
    ["M9", 69.710, 24.200],
    ["M9", 69.710, 25.800],
    ["M9", 69.710, 27.400],
    ["M9", 69.710, 29.000],
    ["M9", 69.710, 30.600],
    ["M9", 69.710, 32.200],
    ["M9", 80.510, 117.800],
    ["M9", 80.510, 119.400],
    ["M9", 80.510, 121.000],
    ["M9", 80.510, 122.600],
    ["M9", 80.510, 124.200],
    ["M9", 80.510, 125.800],
    ["M9", 80.510, 127.400],
    ["M9", 80.510, 129.000],
    ["M9", 80.510, 130.600],
    ["M9", 80.510, 132.200],
    ["M9", 69.710, 117.800],
    ["M9", 69.710, 119.400],
    ["M9", 69.710, 121.000],
    ["M9", 69.710, 122.600],
    ["M9", 69.710, 124.200],
    ["M9", 69.710, 125.800],
    ["M9", 69.710, 127.400],
    ["M9", 69.710, 129.000],
    ["M9", 69.710, 130.600],
    ["M9", 69.710, 132.200],
    ["M9", 123.710, 67.800],
    ["M9", 123.710, 69.400],
    ["M9", 123.710, 71.000],
    ["M9", 123.710, 72.600],
    ["M9", 123.710, 74.200],
    ["M9", 123.710, 75.800],
    ["M9", 123.710, 77.400],
    ["M9", 123.710, 79.000],
    ["M9", 123.710, 80.600],
    ["M9", 123.710, 82.200],
    ["M9", 177.710, 17.800],
    ["M9", 177.710, 19.400],
    ["M9", 177.710, 21.000],
    ["M9", 177.710, 22.600],
    ["M9", 177.710, 24.200],
    ["M9", 177.710, 25.800],
    ["M9", 177.710, 27.400],
    ["M9", 177.710, 29.000],
    ["M9", 177.710, 30.600],
    ["M9", 177.710, 32.200],
    ["M9", 167.355, 17.800],
    ["M9", 167.355, 19.400],
    ["M9", 167.355, 21.000],
    ["M9", 167.355, 22.600],
    ["M9", 167.355, 24.200],
    ["M9", 167.355, 25.800],
    ["M9", 167.355, 27.400],
    ["M9", 167.355, 29.000],
    ["M9", 167.355, 30.600],
    ["M9", 167.355, 32.200],
    ["M9", 177.710, 117.800],
    ["M9", 177.710, 119.400],
    ["M9", 177.710, 121.000],
    ["M9", 177.710, 122.600],
    ["M9", 177.710, 124.200],
    ["M9", 177.710, 125.800],
    ["M9", 177.710, 127.400],
    ["M9", 177.710, 129.000],
    ["M9", 177.710, 130.600],
    ["M9", 177.710, 132.200],
    ["M9", 167.355, 117.800],
    ["M9", 167.355, 119.400],
    ["M9", 167.355, 121.000],
    ["M9", 167.355, 122.600],
    ["M9", 167.355, 124.200],
    ["M9", 167.355, 125.800],
    ["M9", 167.355, 127.400],
    ["M9", 167.355, 129.000],
    ["M9", 167.355, 130.600],
    ["M9", 167.355, 132.200],
    ["M9", 231.710, 67.800],
    ["M9", 231.710, 69.400],
    ["M9", 231.710, 71.000],
    ["M9", 231.710, 72.600],
    ["M9", 231.710, 74.200],
    ["M9", 231.710, 75.800],
    ["M9", 231.710, 77.400],
    ["M9", 231.710, 79.000],
    ["M9", 231.710, 80.600],
    ["M9", 231.710, 82.200],
    ["M9", 220.910, 67.800],
    ["M9", 220.910, 69.400],
    ["M9", 220.910, 71.000],
    ["M9", 220.910, 72.600],
    ["M9", 220.910, 74.200],
    ["M9", 220.910, 75.800],
    ["M9", 220.910, 77.400],
    ["M9", 220.910, 79.000],
    ["M9", 220.910, 80.600],
    ["M9", 220.910, 82.200],
]
