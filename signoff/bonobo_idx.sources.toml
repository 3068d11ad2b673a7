# written by signoff/bump_sources.tcl from the M9 straps of the layout
[power]
sources.VDD = [
    ["M9", 28.515, 17.800],
    ["M9", 28.515, 19.400],
    ["M9", 28.515, 21.000],
    ["M9", 28.515, 22.600],
    ["M9", 28.515, 24.200],
    ["M9", 28.515, 25.800],
    ["M9", 28.515, 27.400],
    ["M9", 28.515, 29.000],
    ["M9", 28.515, 30.600],
    ["M9", 28.515, 32.200],
    ["M9", 23.115, 17.800],
    ["M9", 23.115, 19.400],
    ["M9", 23.115, 21.000],
    ["M9", 23.115, 22.600],
    ["M9", 23.115, 24.200],
    ["M9", 23.115, 25.800],
    ["M9", 23.115, 27.400],
    ["M9", 23.115, 29.000],
    ["M9", 23.115, 30.600],
    ["M9", 23.115, 32.200],
    ["M9", 17.758, 17.800],
    ["M9", 17.758, 19.400],
    ["M9", 17.758, 21.000],
    ["M9", 17.758, 22.600],
    ["M9", 17.758, 24.200],
    ["M9", 17.758, 25.800],
    ["M9", 17.758, 27.400],
    ["M9", 17.758, 29.000],
    ["M9", 17.758, 30.600],
    ["M9", 17.758, 32.200],
    ["M9", 28.515, 117.800],
    ["M9", 28.515, 119.400],
    ["M9", 28.515, 121.000],
    ["M9", 28.515, 122.600],
    ["M9", 28.515, 124.200],
    ["M9", 28.515, 125.800],
    ["M9", 28.515, 127.400],
    ["M9", 28.515, 129.000],
    ["M9", 28.515, 130.600],
    ["M9", 28.515, 132.200],
    ["M9", 23.115, 117.800],
    ["M9", 23.115, 119.400],
    ["M9", 23.115, 121.000],
    ["M9", 23.115, 122.600],
    ["M9", 23.115, 124.200],
    ["M9", 23.115, 125.800],
    ["M9", 23.115, 127.400],
    ["M9", 23.115, 129.000],
    ["M9", 23.115, 130.600],
    ["M9", 23.115, 132.200],
    ["M9", 17.758, 117.800],
    ["M9", 17.758, 119.400],
    ["M9", 17.758, 121.000],
    ["M9", 17.758, 122.600],
    ["M9", 17.758, 124.200],
    ["M9", 17.758, 125.800],
    ["M9", 17.758, 127.400],
    ["M9", 17.758, 129.000],
    ["M9", 17.758, 130.600],
    ["M9", 17.758, 132.200],
    ["M9", 82.358, 67.800],
    ["M9", 82.358, 69.400],
    ["M9", 82.358, 71.000],
    ["M9", 82.358, 72.600],
    ["M9", 82.358, 74.200],
    ["M9", 82.358, 75.800],
    ["M9", 82.358, 77.400],
    ["M9", 82.358, 79.000],
    ["M9", 82.358, 80.600],
    ["M9", 82.358, 82.200],
    ["M9", 77.115, 67.800],
    ["M9", 77.115, 69.400],
    ["M9", 77.115, 71.000],
    ["M9", 77.115, 72.600],
    ["M9", 77.115, 74.200],
    ["M9", 77.115, 75.800],
    ["M9", 77.115, 77.400],
    ["M9", 77.115, 79.000],
    ["M9", 77.115, 80.600],
    ["M9", 77.115, 82.200],
    ["M9", 71.715, 67.800],
    ["M9", 71.715, 69.400],
    ["M9", 71.715, 71.000],
    ["M9", 71.715, 72.600],
    ["M9", 71.715, 74.200],
    ["M9", 71.715, 75.800],
    ["M9", 71.715, 77.400],
    ["M9", 71.715, 79.000],
    ["M9", 71.715, 80.600],
    ["M9", 71.715, 82.200],
    ["M9", 67.058, 67.800],
    ["M9", 67.058, 69.400],
    ["M9", 67.058, 71.000],
    ["M9", 67.058, 72.600],
    ["M9", 67.058, 74.200],
    ["M9", 67.058, 75.800],
    ["M9", 67.058, 77.400],
    ["M9", 67.058, 79.000],
    ["M9", 67.058, 80.600],
    ["M9", 67.058, 82.200],
    ["M9", 131.115, 17.800],
    ["M9", 131.115, 19.400],
    ["M9", 131.115, 21.000],
    ["M9", 131.115, 22.600],
    ["M9", 131.115, 24.200],
    ["M9", 131.115, 25.800],
    ["M9", 131.115, 27.400],
    ["M9", 131.115, 29.000],
    ["M9", 131.115, 30.600],
    ["M9", 131.115, 32.200],
    ["M9", 125.715, 17.800],
    ["M9", 125.715, 19.400],
    ["M9", 125.715, 21.000],
    ["M9", 125.715, 22.600],
    ["M9", 125.715, 24.200],
    ["M9", 125.715, 25.800],
    ["M9", 125.715, 27.400],
    ["M9", 125.715, 29.000],
    ["M9", 125.715, 30.600],
    ["M9", 125.715, 32.200],
    ["M9", 120.315, 17.800],
    ["M9", 120.315, 19.400],
    ["M9", 120.315, 21.000],
    ["M9", 120.315, 22.600],
    ["M9", 120.315, 24.200],
    ["M9", 120.315, 25.800],
    ["M9", 120.315, 27.400],
    ["M9", 120.315, 29.000],
    ["M9", 120.315, 30.600],
    ["M9", 120.315, 32.200],
    ["M9", 131.115, 117.800],
    ["M9", 131.115, 119.400],
    ["M9", 131.115, 121.000],
    ["M9", 131.115, 122.600],
    ["M9", 131.115, 124.200],
    ["M9", 131.115, 125.800],
    ["M9", 131.115, 127.400],
    ["M9", 131.115, 129.000],
    ["M9", 131.115, 130.600],
    ["M9", 131.115, 132.200],
    ["M9", 125.715, 117.800],
    ["M9", 125.715, 119.400],
    ["M9", 125.715, 121.000],
    ["M9", 125.715, 122.600],
    ["M9", 125.715, 124.200],
    ["M9", 125.715, 125.800],
    ["M9", 125.715, 127.400],
    ["M9", 125.715, 129.000],
    ["M9", 125.715, 130.600],
    ["M9", 125.715, 132.200],
    ["M9", 120.315, 117.800],
    ["M9", 120.315, 119.400],
    ["M9", 120.315, 121.000],
    ["M9", 120.315, 122.600],
    ["M9", 120.315, 124.200],
    ["M9", 120.315, 125.800],
    ["M9", 120.315, 127.400],
    ["M9", 120.315, 129.000],
    ["M9", 120.315, 130.600],
    ["M9", 120.315, 132.200],
    ["M9", 179.715, 67.800],
    ["M9", 179.715, 69.400],
    ["M9", 179.715, 71.000],
    ["M9", 179.715, 72.600],
    ["M9", 179.715, 74.200],
    ["M9", 179.715, 75.800],
    ["M9", 179.715, 77.400],
    ["M9", 179.715, 79.000],
    ["M9", 179.715, 80.600],
    ["M9", 179.715, 82.200],
    ["M9", 174.315, 67.800],
    ["M9", 174.315, 69.400],
    ["M9", 174.315, 71.000],
    ["M9", 174.315, 72.600],
    ["M9", 174.315, 74.200],
    ["M9", 174.315, 75.800],
    ["M9", 174.315, 77.400],
    ["M9", 174.315, 79.000],
    ["M9", 174.315, 80.600],
    ["M9", 174.315, 82.200],
    ["M9", 168.915, 67.800],
    ["M9", 168.915, 69.400],
    ["M9", 168.915, 71.000],
    ["M9", 168.915, 72.600],
    ["M9", 168.915, 74.200],
    ["M9", 168.915, 75.800],
    ["M9", 168.915, 77.400],
    ["M9", 168.915, 79.000],
    ["M9", 168.915, 80.600],
    ["M9", 168.915, 82.200],
    ["M9", 232.957, 17.800],
    ["M9", 232.957, 19.400],
    ["M9", 232.957, 21.000],
    ["M9", 232.957, 22.600],
    ["M9", 232.957, 24.200],
    ["M9", 232.957, 25.800],
    ["M9", 232.957, 27.400],
    ["M9", 232.957, 29.000],
    ["M9", 232.957, 30.600],
    ["M9", 232.957, 32.200],
    ["M9", 228.315, 17.800],
    ["M9", 228.315, 19.400],
    ["M9", 228.315, 21.000],
    ["M9", 228.315, 22.600],
    ["M9", 228.315, 24.200],
    ["M9", 228.315, 25.800],
    ["M9", 228.315, 27.400],
    ["M9", 228.315, 29.000],
    ["M9", 228.315, 30.600],
    ["M9", 228.315, 32.200],
    ["M9", 222.915, 17.800],
    ["M9", 222.915, 19.400],
    ["M9", 222.915, 21.000],
    ["M9", 222.915, 22.600],
    ["M9", 222.915, 24.200],
    ["M9", 222.915, 25.800],
    ["M9", 222.915, 27.400],
    ["M9", 222.915, 29.000],
    ["M9", 222.915, 30.600],
    ["M9", 222.915, 32.200],
    ["M9", 217.657, 17.800],
    ["M9", 217.657, 19.400],
    ["M9", 217.657, 21.000],
    ["M9", 217.657, 22.600],
    ["M9", 217.657, 24.200],
    ["M9", 217.657, 25.800],
    ["M9", 217.657, 27.400],
    ["M9", 217.657, 29.000],
    ["M9", 217.657, 30.600],
    ["M9", 217.657, 32.200],
    ["M9", 232.957, 117.800],
    ["M9", 232.957, 119.400],
    ["M9", 232.957, 121.000],
    ["M9", 232.957, 122.600],
    ["M9", 232.957, 124.200],
    ["M9", 232.957, 125.800],
    ["M9", 232.957, 127.400],
    ["M9", 232.957, 129.000],
    ["M9", 232.957, 130.600],
    ["M9", 232.957, 132.200],
    ["M9", 228.315, 117.800],
    ["M9", 228.315, 119.400],
    ["M9", 228.315, 121.000],
    ["M9", 228.315, 122.600],
    ["M9", 228.315, 124.200],
    ["M9", 228.315, 125.800],
    ["M9", 228.315, 127.400],
    ["M9", 228.315, 129.000],
    ["M9", 228.315, 130.600],
    ["M9", 228.315, 132.200],
    ["M9", 222.915, 117.800],
    ["M9", 222.915, 119.400],
    ["M9", 222.915, 121.000],
    ["M9", 222.915, 122.600],
    ["M9", 222.915, 124.200],
    ["M9", 222.915, 125.800],
    ["M9", 222.915, 127.400],
    ["M9", 222.915, 129.000],
    ["M9", 222.915, 130.600],
    ["M9", 222.915, 132.200],
    ["M9", 217.657, 117.800],
    ["M9", 217.657, 119.400],
    ["M9", 217.657, 121.000],
    ["M9", 217.657, 122.600],
    ["M9", 217.657, 124.200],
    ["M9", 217.657, 125.800],
    ["M9", 217.657, 127.400],
    ["M9", 217.657, 129.000],
    ["M9", 217.657, 130.600],
    ["M9", 217.657, 132.200],
]
sources.VSS = [
    ["M9", 31.215, 67.800],
    ["M9", 31.215, 69.400],
    ["M9", 31.215, 71.000],
    ["M9", 31.215, 72.600],
    ["M9", 31.215, 74.200],
    ["M9", 31.215, 75.800],
    ["M9", 31.215, 77.400],
    ["M9", 31.215, 79.000],
    ["M9", 31.215, 80.600],
    ["M9", 31.215, 82.200],
    ["M9", 25.815, 67.800],
    ["M9", 25.815, 69.400],
    ["M9", 25.815, 71.000],
    ["M9", 25.815, 72.600],
    ["M9", 25.815, 74.200],
    ["M9", 25.815, 75.800],
    ["M9", 25.815, 77.400],
    ["M9", 25.815, 79.000],
    ["M9", 25.815, 80.600],
    ["M9", 25.815, 82.200],
    ["M9", 20.415, 67.800],
    ["M9", 20.415, 69.400],
    ["M9", 20.415, 71.000],
    ["M9", 20.415, 72.600],
    ["M9", 20.415, 74.200],
    ["M9", 20.415, 75.800],
    ["M9", 20.415, 77.400],
    ["M9", 20.415, 79.000],
    ["M9", 20.415, 80.600],
    ["M9", 20.415, 82.200],
    ["M9", 79.815, 17.800],
    ["M9", 79.815, 19.400],
    ["M9", 79.815, 21.000],
    ["M9", 79.815, 22.600],
    ["M9", 79.815, 24.200],
    ["M9", 79.815, 25.800],
    ["M9", 79.815, 27.400],
    ["M9", 79.815, 29.000],
    ["M9", 79.815, 30.600],
    ["M9", 79.815, 32.200],
    ["M9", 74.415, 17.800],
    ["M9", 74.415, 19.400],
    ["M9", 74.415, 21.000],
    ["M9", 74.415, 22.600],
    ["M9", 74.415, 24.200],
    ["M9", 74.415, 25.800],
    ["M9", 74.415, 27.400],
    ["M9", 74.415, 29.000],
    ["M9", 74.415, 30.600],
    ["M9", 74.415, 32.200],
    ["M9", 69.015, 17.800],
    ["M9", 69.015, 19.400],
    ["M9", 69.015, 21.000],
    ["M9", 69.015, 22.600],
    ["M9", 69.015, 24.200],
    ["M9", 69.015, 25.800],
    ["M9", 69.015, 27.400],
    ["M9", 69.015, 29.000],
    ["M9", 69.015, 30.600],
    ["M9", 69.015, 32.200],
    ["M9", 79.815, 117.800],
    ["M9", 79.815, 119.400],
    ["M9", 79.815, 121.000],
    ["M9", 79.815, 122.600],
    ["M9", 79.815, 124.200],
    ["M9", 79.815, 125.800],
    ["M9", 79.815, 127.400],
    ["M9", 79.815, 129.000],
    ["M9", 79.815, 130.600],
    ["M9", 79.815, 132.200],
    ["M9", 74.415, 117.800],
    ["M9", 74.415, 119.400],
    ["M9", 74.415, 121.000],
    ["M9", 74.415, 122.600],
    ["M9", 74.415, 124.200],
    ["M9", 74.415, 125.800],
    ["M9", 74.415, 127.400],
    ["M9", 74.415, 129.000],
    ["M9", 74.415, 130.600],
    ["M9", 74.415, 132.200],
    ["M9", 69.015, 117.800],
    ["M9", 69.015, 119.400],
    ["M9", 69.015, 121.000],
    ["M9", 69.015, 122.600],
    ["M9", 69.015, 124.200],
    ["M9", 69.015, 125.800],
    ["M9", 69.015, 127.400],
    ["M9", 69.015, 129.000],
    ["M9", 69.015, 130.600],
    ["M9", 69.015, 132.200],
    ["M9", 128.415, 67.800],
    ["M9", 128.415, 69.400],
    ["M9", 128.415, 71.000],
    ["M9", 128.415, 72.600],
    ["M9", 128.415, 74.200],
    ["M9", 128.415, 75.800],
    ["M9", 128.415, 77.400],
    ["M9", 128.415, 79.000],
    ["M9", 128.415, 80.600],
    ["M9", 128.415, 82.200],
    ["M9", 123.015, 67.800],
    ["M9", 123.015, 69.400],
    ["M9", 123.015, 71.000],
    ["M9", 123.015, 72.600],
    ["M9", 123.015, 74.200],
    ["M9", 123.015, 75.800],
    ["M9", 123.015, 77.400],
    ["M9", 123.015, 79.000],
    ["M9", 123.015, 80.600],
    ["M9", 123.015, 82.200],
    ["M9", 117.708, 67.800],
    ["M9", 117.708, 69.400],
    ["M9", 117.708, 71.000],
    ["M9", 117.708, 72.600],
    ["M9", 117.708, 74.200],
    ["M9", 117.708, 75.800],
    ["M9", 117.708, 77.400],
    ["M9", 117.708, 79.000],
    ["M9", 117.708, 80.600],
    ["M9", 117.708, 82.200],
    ["M9", 182.308, 17.800],
    ["M9", 182.308, 19.400],
    ["M9", 182.308, 21.000],
    ["M9", 182.308, 22.600],
    ["M9", 182.308, 24.200],
    ["M9", 182.308, 25.800],
    ["M9", 182.308, 27.400],
    ["M9", 182.308, 29.000],
    ["M9", 182.308, 30.600],
    ["M9", 182.308, 32.200],
    ["M9", 177.015, 17.800],
    ["M9", 177.015, 19.400],
    ["M9", 177.015, 21.000],
    ["M9", 177.015, 22.600],
    ["M9", 177.015, 24.200],
    ["M9", 177.015, 25.800],
    ["M9", 177.015, 27.400],
    ["M9", 177.015, 29.000],
    ["M9", 177.015, 30.600],
    ["M9", 177.015, 32.200],
    ["M9", 171.615, 17.800],
    ["M9", 171.615, 19.400],
    ["M9", 171.615, 21.000],
    ["M9", 171.615, 22.600],
    ["M9", 171.615, 24.200],
    ["M9", 171.615, 25.800],
    ["M9", 171.615, 27.400],
    ["M9", 171.615, 29.000],
    ["M9", 171.615, 30.600],
    ["M9", 171.615, 32.200],
    ["M9", 167.007, 17.800],
    ["M9", 167.007, 19.400],
    ["M9", 167.007, 21.000],
    ["M9", 167.007, 22.600],
    ["M9", 167.007, 24.200],
    ["M9", 167.007, 25.800],
    ["M9", 167.007, 27.400],
    ["M9", 167.007, 29.000],
    ["M9", 167.007, 30.600],
    ["M9", 167.007, 32.200],
    ["M9", 182.308, 117.800],
    ["M9", 182.308, 119.400],
    ["M9", 182.308, 121.000],
    ["M9", 182.308, 122.600],
    ["M9", 182.308, 124.200],
    ["M9", 182.308, 125.800],
    ["M9", 182.308, 127.400],
    ["M9", 182.308, 129.000],
    ["M9", 182.308, 130.600],
    ["M9", 182.308, 132.200],
    ["M9", 177.015, 117.800],
    ["M9", 177.015, 119.400],
    ["M9", 177.015, 121.000],
    ["M9", 177.015, 122.600],
    ["M9", 177.015, 124.200],
    ["M9", 177.015, 125.800],
    ["M9", 177.015, 127.400],
    ["M9", 177.015, 129.000],
    ["M9", 177.015, 130.600],
    ["M9", 177.015, 132.200],
    ["M9", 171.615, 117.800],
    ["M9", 171.615, 119.400],
    ["M9", 171.615, 121.000],
    ["M9", 171.615, 122.600],
    ["M9", 171.615, 124.200],
    ["M9", 171.615, 125.800],
    ["M9", 171.615, 127.400],
    ["M9", 171.615, 129.000],
    ["M9", 171.615, 130.600],
    ["M9", 171.615, 132.200],
    ["M9", 167.007, 117.800],
    ["M9", 167.007, 119.400],
    ["M9", 167.007, 121.000],
    ["M9", 167.007, 122.600],
    ["M9", 167.007, 124.200],
    ["M9", 167.007, 125.800],
    ["M9", 167.007, 127.400],
    ["M9", 167.007, 129.000],
    ["M9", 167.007, 130.600],
    ["M9", 167.007, 132.200],
    ["M9", 231.015, 67.800],
    ["M9", 231.015, 69.400],
    ["M9", 231.015, 71.000],
    ["M9", 231.015, 72.600],
    ["M9", 231.015, 74.200],
    ["M9", 231.015, 75.800],
    ["M9", 231.015, 77.400],
    ["M9", 231.015, 79.000],
    ["M9", 231.015, 80.600],
    ["M9", 231.015, 82.200],
    ["M9", 225.615, 67.800],
    ["M9", 225.615, 69.400],
    ["M9", 225.615, 71.000],
    ["M9", 225.615, 72.600],
    ["M9", 225.615, 74.200],
    ["M9", 225.615, 75.800],
    ["M9", 225.615, 77.400],
    ["M9", 225.615, 79.000],
    ["M9", 225.615, 80.600],
    ["M9", 225.615, 82.200],
    ["M9", 220.215, 67.800],
    ["M9", 220.215, 69.400],
    ["M9", 220.215, 71.000],
    ["M9", 220.215, 72.600],
    ["M9", 220.215, 74.200],
    ["M9", 220.215, 75.800],
    ["M9", 220.215, 77.400],
    ["M9", 220.215, 79.000],
    ["M9", 220.215, 80.600],
    ["M9", 220.215, 82.200],
]
