# Assumed bump points of the top, written by its floorplan; make signoff/rxdsp.bumps.toml renews them
[power]
sources.VDD = [["M9", 31.080, 23.080], ["M9", 31.080, 27.080], ["M9", 31.080, 31.080], ["M9", 31.080, 35.080], ["M9", 31.080, 39.080], ["M9", 31.080, 63.080], ["M9", 31.080, 67.080], ["M9", 31.080, 71.080], ["M9", 31.080, 75.080], ["M9", 31.080, 79.080], ["M9", 31.080, 103.080], ["M9", 31.080, 107.080], ["M9", 31.080, 111.080], ["M9", 31.080, 115.080], ["M9", 31.080, 119.080], ["M9", 31.080, 143.080], ["M9", 31.080, 147.080], ["M9", 31.080, 151.080], ["M9", 31.080, 155.080], ["M9", 31.080, 159.080], ["M9", 71.080, 23.080], ["M9", 71.080, 27.080], ["M9", 71.080, 31.080], ["M9", 71.080, 35.080], ["M9", 71.080, 39.080], ["M9", 71.080, 63.080], ["M9", 71.080, 67.080], ["M9", 71.080, 71.080], ["M9", 71.080, 75.080], ["M9", 71.080, 79.080], ["M9", 71.080, 103.080], ["M9", 71.080, 107.080], ["M9", 71.080, 111.080], ["M9", 71.080, 115.080], ["M9", 71.080, 119.080], ["M9", 71.080, 143.080], ["M9", 71.080, 147.080], ["M9", 71.080, 151.080], ["M9", 71.080, 155.080], ["M9", 71.080, 159.080], ["M9", 111.080, 23.080], ["M9", 111.080, 27.080], ["M9", 111.080, 31.080], ["M9", 111.080, 35.080], ["M9", 111.080, 39.080], ["M9", 111.080, 63.080], ["M9", 111.080, 67.080], ["M9", 111.080, 71.080], ["M9", 111.080, 75.080], ["M9", 111.080, 79.080], ["M9", 111.080, 103.080], ["M9", 111.080, 107.080], ["M9", 111.080, 111.080], ["M9", 111.080, 115.080], ["M9", 111.080, 119.080], ["M9", 111.080, 143.080], ["M9", 111.080, 147.080], ["M9", 111.080, 151.080], ["M9", 111.080, 155.080], ["M9", 111.080, 159.080], ["M9", 151.080, 23.080], ["M9", 151.080, 27.080], ["M9", 151.080, 31.080], ["M9", 151.080, 35.080], ["M9", 151.080, 39.080], ["M9", 151.080, 63.080], ["M9", 151.080, 67.080], ["M9", 151.080, 71.080], ["M9", 151.080, 75.080], ["M9", 151.080, 79.080], ["M9", 151.080, 103.080], ["M9", 151.080, 107.080], ["M9", 151.080, 111.080], ["M9", 151.080, 115.080], ["M9", 151.080, 119.080], ["M9", 151.080, 143.080], ["M9", 151.080, 147.080], ["M9", 151.080, 151.080], ["M9", 151.080, 155.080], ["M9", 151.080, 159.080], ["M9", 191.080, 23.080], ["M9", 191.080, 27.080], ["M9", 191.080, 31.080], ["M9", 191.080, 35.080], ["M9", 191.080, 39.080], ["M9", 191.080, 63.080], ["M9", 191.080, 67.080], ["M9", 191.080, 71.080], ["M9", 191.080, 75.080], ["M9", 191.080, 79.080], ["M9", 191.080, 103.080], ["M9", 191.080, 107.080], ["M9", 191.080, 111.080], ["M9", 191.080, 115.080], ["M9", 191.080, 119.080], ["M9", 191.080, 143.080], ["M9", 191.080, 147.080], ["M9", 191.080, 151.080], ["M9", 191.080, 155.080], ["M9", 191.080, 159.080], ["M9", 231.080, 23.080], ["M9", 231.080, 27.080], ["M9", 231.080, 31.080], ["M9", 231.080, 35.080], ["M9", 231.080, 39.080], ["M9", 231.080, 63.080], ["M9", 231.080, 67.080], ["M9", 231.080, 71.080], ["M9", 231.080, 75.080], ["M9", 231.080, 79.080], ["M9", 231.080, 103.080], ["M9", 231.080, 107.080], ["M9", 231.080, 111.080], ["M9", 231.080, 115.080], ["M9", 231.080, 119.080], ["M9", 231.080, 143.080], ["M9", 231.080, 147.080], ["M9", 231.080, 151.080], ["M9", 231.080, 155.080], ["M9", 231.080, 159.080], ["M9", 271.080, 23.080], ["M9", 271.080, 27.080], ["M9", 271.080, 31.080], ["M9", 271.080, 35.080], ["M9", 271.080, 39.080], ["M9", 271.080, 63.080], ["M9", 271.080, 67.080], ["M9", 271.080, 71.080], ["M9", 271.080, 75.080], ["M9", 271.080, 79.080], ["M9", 271.080, 103.080], ["M9", 271.080, 107.080], ["M9", 271.080, 111.080], ["M9", 271.080, 115.080], ["M9", 271.080, 119.080], ["M9", 271.080, 143.080], ["M9", 271.080, 147.080], ["M9", 271.080, 151.080], ["M9", 271.080, 155.080], ["M9", 271.080, 159.080], ["M9", 311.080, 23.080], ["M9", 311.080, 27.080], ["M9", 311.080, 31.080], ["M9", 311.080, 35.080], ["M9", 311.080, 39.080], ["M9", 311.080, 63.080], ["M9", 311.080, 67.080], ["M9", 311.080, 71.080], ["M9", 311.080, 75.080], ["M9", 311.080, 79.080], ["M9", 311.080, 103.080], ["M9", 311.080, 107.080], ["M9", 311.080, 111.080], ["M9", 311.080, 115.080], ["M9", 311.080, 119.080], ["M9", 311.080, 143.080], ["M9", 311.080, 147.080], ["M9", 311.080, 151.080], ["M9", 311.080, 155.080], ["M9", 311.080, 159.080], ["M9", 351.080, 23.080], ["M9", 351.080, 27.080], ["M9", 351.080, 31.080], ["M9", 351.080, 35.080], ["M9", 351.080, 39.080], ["M9", 351.080, 63.080], ["M9", 351.080, 67.080], ["M9", 351.080, 71.080], ["M9", 351.080, 75.080], ["M9", 351.080, 79.080], ["M9", 351.080, 103.080], ["M9", 351.080, 107.080], ["M9", 351.080, 111.080], ["M9", 351.080, 115.080], ["M9", 351.080, 119.080], ["M9", 351.080, 143.080], ["M9", 351.080, 147.080], ["M9", 351.080, 151.080], ["M9", 351.080, 155.080], ["M9", 351.080, 159.080], ["M9", 391.080, 23.080], ["M9", 391.080, 27.080], ["M9", 391.080, 31.080], ["M9", 391.080, 35.080], ["M9", 391.080, 39.080], ["M9", 391.080, 63.080], ["M9", 391.080, 67.080], ["M9", 391.080, 71.080], ["M9", 391.080, 75.080], ["M9", 391.080, 79.080], ["M9", 391.080, 103.080], ["M9", 391.080, 107.080], ["M9", 391.080, 111.080], ["M9", 391.080, 115.080], ["M9", 391.080, 119.080], ["M9", 391.080, 143.080], ["M9", 391.080, 147.080], ["M9", 391.080, 151.080], ["M9", 391.080, 155.080], ["M9", 391.080, 159.080], ["M9", 431.080, 23.080], ["M9", 431.080, 27.080], ["M9", 431.080, 31.080], ["M9", 431.080, 35.080], ["M9", 431.080, 39.080], ["M9", 431.080, 63.080], ["M9", 431.080, 67.080], ["M9", 431.080, 71.080], ["M9", 431.080, 75.080], ["M9", 431.080, 79.080], ["M9", 431.080, 103.080], ["M9", 431.080, 107.080], ["M9", 431.080, 111.080], ["M9", 431.080, 115.080], ["M9", 431.080, 119.080], ["M9", 431.080, 143.080], ["M9", 431.080, 147.080], ["M9", 431.080, 151.080], ["M9", 431.080, 155.080], ["M9", 431.080, 159.080], ["M9", 471.080, 23.080], ["M9", 471.080, 27.080], ["M9", 471.080, 31.080], ["M9", 471.080, 35.080], ["M9", 471.080, 39.080], ["M9", 471.080, 63.080], ["M9", 471.080, 67.080], ["M9", 471.080, 71.080], ["M9", 471.080, 75.080], ["M9", 471.080, 79.080], ["M9", 471.080, 103.080], ["M9", 471.080, 107.080], ["M9", 471.080, 111.080], ["M9", 471.080, 115.080], ["M9", 471.080, 119.080], ["M9", 471.080, 143.080], ["M9", 471.080, 147.080], ["M9", 471.080, 151.080], ["M9", 471.080, 155.080], ["M9", 471.080, 159.080], ["M9", 511.080, 23.080], ["M9", 511.080, 27.080], ["M9", 511.080, 31.080], ["M9", 511.080, 35.080], ["M9", 511.080, 39.080], ["M9", 511.080, 63.080], ["M9", 511.080, 67.080], ["M9", 511.080, 71.080], ["M9", 511.080, 75.080], ["M9", 511.080, 79.080], ["M9", 511.080, 103.080], ["M9", 511.080, 107.080], ["M9", 511.080, 111.080], ["M9", 511.080, 115.080], ["M9", 511.080, 119.080], ["M9", 511.080, 143.080], ["M9", 511.080, 147.080], ["M9", 511.080, 151.080], ["M9", 511.080, 155.080], ["M9", 511.080, 159.080]]
sources.VSS = [["M9", 11.080, 3.080], ["M9", 11.080, 7.080], ["M9", 11.080, 11.080], ["M9", 11.080, 15.080], ["M9", 11.080, 19.080], ["M9", 11.080, 43.080], ["M9", 11.080, 47.080], ["M9", 11.080, 51.080], ["M9", 11.080, 55.080], ["M9", 11.080, 59.080], ["M9", 11.080, 83.080], ["M9", 11.080, 87.080], ["M9", 11.080, 91.080], ["M9", 11.080, 95.080], ["M9", 11.080, 99.080], ["M9", 11.080, 123.080], ["M9", 11.080, 127.080], ["M9", 11.080, 131.080], ["M9", 11.080, 135.080], ["M9", 11.080, 139.080], ["M9", 51.080, 3.080], ["M9", 51.080, 7.080], ["M9", 51.080, 11.080], ["M9", 51.080, 15.080], ["M9", 51.080, 19.080], ["M9", 51.080, 43.080], ["M9", 51.080, 47.080], ["M9", 51.080, 51.080], ["M9", 51.080, 55.080], ["M9", 51.080, 59.080], ["M9", 51.080, 83.080], ["M9", 51.080, 87.080], ["M9", 51.080, 91.080], ["M9", 51.080, 95.080], ["M9", 51.080, 99.080], ["M9", 51.080, 123.080], ["M9", 51.080, 127.080], ["M9", 51.080, 131.080], ["M9", 51.080, 135.080], ["M9", 51.080, 139.080], ["M9", 91.080, 3.080], ["M9", 91.080, 7.080], ["M9", 91.080, 11.080], ["M9", 91.080, 15.080], ["M9", 91.080, 19.080], ["M9", 91.080, 43.080], ["M9", 91.080, 47.080], ["M9", 91.080, 51.080], ["M9", 91.080, 55.080], ["M9", 91.080, 59.080], ["M9", 91.080, 83.080], ["M9", 91.080, 87.080], ["M9", 91.080, 91.080], ["M9", 91.080, 95.080], ["M9", 91.080, 99.080], ["M9", 91.080, 123.080], ["M9", 91.080, 127.080], ["M9", 91.080, 131.080], ["M9", 91.080, 135.080], ["M9", 91.080, 139.080], ["M9", 131.080, 3.080], ["M9", 131.080, 7.080], ["M9", 131.080, 11.080], ["M9", 131.080, 15.080], ["M9", 131.080, 19.080], ["M9", 131.080, 43.080], ["M9", 131.080, 47.080], ["M9", 131.080, 51.080], ["M9", 131.080, 55.080], ["M9", 131.080, 59.080], ["M9", 131.080, 83.080], ["M9", 131.080, 87.080], ["M9", 131.080, 91.080], ["M9", 131.080, 95.080], ["M9", 131.080, 99.080], ["M9", 131.080, 123.080], ["M9", 131.080, 127.080], ["M9", 131.080, 131.080], ["M9", 131.080, 135.080], ["M9", 131.080, 139.080], ["M9", 171.080, 3.080], ["M9", 171.080, 7.080], ["M9", 171.080, 11.080], ["M9", 171.080, 15.080], ["M9", 171.080, 19.080], ["M9", 171.080, 43.080], ["M9", 171.080, 47.080], ["M9", 171.080, 51.080], ["M9", 171.080, 55.080], ["M9", 171.080, 59.080], ["M9", 171.080, 83.080], ["M9", 171.080, 87.080], ["M9", 171.080, 91.080], ["M9", 171.080, 95.080], ["M9", 171.080, 99.080], ["M9", 171.080, 123.080], ["M9", 171.080, 127.080], ["M9", 171.080, 131.080], ["M9", 171.080, 135.080], ["M9", 171.080, 139.080], ["M9", 211.080, 3.080], ["M9", 211.080, 7.080], ["M9", 211.080, 11.080], ["M9", 211.080, 15.080], ["M9", 211.080, 19.080], ["M9", 211.080, 43.080], ["M9", 211.080, 47.080], ["M9", 211.080, 51.080], ["M9", 211.080, 55.080], ["M9", 211.080, 59.080], ["M9", 211.080, 83.080], ["M9", 211.080, 87.080], ["M9", 211.080, 91.080], ["M9", 211.080, 95.080], ["M9", 211.080, 99.080], ["M9", 211.080, 123.080], ["M9", 211.080, 127.080], ["M9", 211.080, 131.080], ["M9", 211.080, 135.080], ["M9", 211.080, 139.080], ["M9", 251.080, 3.080], ["M9", 251.080, 7.080], ["M9", 251.080, 11.080], ["M9", 251.080, 15.080], ["M9", 251.080, 19.080], ["M9", 251.080, 43.080], ["M9", 251.080, 47.080], ["M9", 251.080, 51.080], ["M9", 251.080, 55.080], ["M9", 251.080, 59.080], ["M9", 251.080, 83.080], ["M9", 251.080, 87.080], ["M9", 251.080, 91.080], ["M9", 251.080, 95.080], ["M9", 251.080, 99.080], ["M9", 251.080, 123.080], ["M9", 251.080, 127.080], ["M9", 251.080, 131.080], ["M9", 251.080, 135.080], ["M9", 251.080, 139.080], ["M9", 291.080, 3.080], ["M9", 291.080, 7.080], ["M9", 291.080, 11.080], ["M9", 291.080, 15.080], ["M9", 291.080, 19.080], ["M9", 291.080, 43.080], ["M9", 291.080, 47.080], ["M9", 291.080, 51.080], ["M9", 291.080, 55.080], ["M9", 291.080, 59.080], ["M9", 291.080, 83.080], ["M9", 291.080, 87.080], ["M9", 291.080, 91.080], ["M9", 291.080, 95.080], ["M9", 291.080, 99.080], ["M9", 291.080, 123.080], ["M9", 291.080, 127.080], ["M9", 291.080, 131.080], ["M9", 291.080, 135.080], ["M9", 291.080, 139.080], ["M9", 331.080, 3.080], ["M9", 331.080, 7.080], ["M9", 331.080, 11.080], ["M9", 331.080, 15.080], ["M9", 331.080, 19.080], ["M9", 331.080, 43.080], ["M9", 331.080, 47.080], ["M9", 331.080, 51.080], ["M9", 331.080, 55.080], ["M9", 331.080, 59.080], ["M9", 331.080, 83.080], ["M9", 331.080, 87.080], ["M9", 331.080, 91.080], ["M9", 331.080, 95.080], ["M9", 331.080, 99.080], ["M9", 331.080, 123.080], ["M9", 331.080, 127.080], ["M9", 331.080, 131.080], ["M9", 331.080, 135.080], ["M9", 331.080, 139.080], ["M9", 371.080, 3.080], ["M9", 371.080, 7.080], ["M9", 371.080, 11.080], ["M9", 371.080, 15.080], ["M9", 371.080, 19.080], ["M9", 371.080, 43.080], ["M9", 371.080, 47.080], ["M9", 371.080, 51.080], ["M9", 371.080, 55.080], ["M9", 371.080, 59.080], ["M9", 371.080, 83.080], ["M9", 371.080, 87.080], ["M9", 371.080, 91.080], ["M9", 371.080, 95.080], ["M9", 371.080, 99.080], ["M9", 371.080, 123.080], ["M9", 371.080, 127.080], ["M9", 371.080, 131.080], ["M9", 371.080, 135.080], ["M9", 371.080, 139.080], ["M9", 411.080, 3.080], ["M9", 411.080, 7.080], ["M9", 411.080, 11.080], ["M9", 411.080, 15.080], ["M9", 411.080, 19.080], ["M9", 411.080, 43.080], ["M9", 411.080, 47.080], ["M9", 411.080, 51.080], ["M9", 411.080, 55.080], ["M9", 411.080, 59.080], ["M9", 411.080, 83.080], ["M9", 411.080, 87.080], ["M9", 411.080, 91.080], ["M9", 411.080, 95.080], ["M9", 411.080, 99.080], ["M9", 411.080, 123.080], ["M9", 411.080, 127.080], ["M9", 411.080, 131.080], ["M9", 411.080, 135.080], ["M9", 411.080, 139.080], ["M9", 451.080, 3.080], ["M9", 451.080, 7.080], ["M9", 451.080, 11.080], ["M9", 451.080, 15.080], ["M9", 451.080, 19.080], ["M9", 451.080, 43.080], ["M9", 451.080, 47.080], ["M9", 451.080, 51.080], ["M9", 451.080, 55.080], ["M9", 451.080, 59.080], ["M9", 451.080, 83.080], ["M9", 451.080, 87.080], ["M9", 451.080, 91.080], ["M9", 451.080, 95.080], ["M9", 451.080, 99.080], ["M9", 451.080, 123.080], ["M9", 451.080, 127.080], ["M9", 451.080, 131.080], ["M9", 451.080, 135.080], ["M9", 451.080, 139.080], ["M9", 491.080, 3.080], ["M9", 491.080, 7.080], ["M9", 491.080, 11.080], ["M9", 491.080, 15.080], ["M9", 491.080, 19.080], ["M9", 491.080, 43.080], ["M9", 491.080, 47.080], ["M9", 491.080, 51.080], ["M9", 491.080, 55.080], ["M9", 491.080, 59.080], ["M9", 491.080, 83.080], ["M9", 491.080, 87.080], ["M9", 491.080, 91.080], ["M9", 491.080, 95.080], ["M9", 491.080, 99.080], ["M9", 491.080, 123.080], ["M9", 491.080, 127.080], ["M9", 491.080, 131.080], ["M9", 491.080, 135.080], ["M9", 491.080, 139.080], ["M9", 531.080, 3.080], ["M9", 531.080, 7.080], ["M9", 531.080, 11.080], ["M9", 531.080, 15.080], ["M9", 531.080, 19.080], ["M9", 531.080, 43.080], ["M9", 531.080, 47.080], ["M9", 531.080, 51.080], ["M9", 531.080, 55.080], ["M9", 531.080, 59.080], ["M9", 531.080, 83.080], ["M9", 531.080, 87.080], ["M9", 531.080, 91.080], ["M9", 531.080, 95.080], ["M9", 531.080, 99.080], ["M9", 531.080, 123.080], ["M9", 531.080, 127.080], ["M9", 531.080, 131.080], ["M9", 531.080, 135.080], ["M9", 531.080, 139.080]]
