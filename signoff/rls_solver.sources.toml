# made by make bumps-top (scripts/bump_map.py on the top's floorplan DEF): points on the M9 straps under each bump pad
[power]
sources.VDD = [["M9", 20.800, 23.110], ["M9", 20.800, 25.110], ["M9", 20.800, 27.110], ["M9", 20.800, 29.110], ["M9", 20.800, 31.110], ["M9", 20.800, 33.110], ["M9", 20.800, 35.110], ["M9", 20.800, 37.110], ["M9", 20.800, 39.110], ["M9", 20.800, 41.110], ["M9", 20.800, 43.110], ["M9", 14.550, 23.110], ["M9", 14.550, 25.110], ["M9", 14.550, 27.110], ["M9", 14.550, 29.110], ["M9", 14.550, 31.110], ["M9", 14.550, 33.110], ["M9", 14.550, 35.110], ["M9", 14.550, 37.110], ["M9", 14.550, 39.110], ["M9", 14.550, 41.110], ["M9", 14.550, 43.110], ["M9", 8.300, 23.110], ["M9", 8.300, 25.110], ["M9", 8.300, 27.110], ["M9", 8.300, 29.110], ["M9", 8.300, 31.110], ["M9", 8.300, 33.110], ["M9", 8.300, 35.110], ["M9", 8.300, 37.110], ["M9", 8.300, 39.110], ["M9", 8.300, 41.110], ["M9", 8.300, 43.110], ["M9", 120.800, 23.110], ["M9", 120.800, 25.110], ["M9", 120.800, 27.110], ["M9", 120.800, 29.110], ["M9", 120.800, 31.110], ["M9", 120.800, 33.110], ["M9", 120.800, 35.110], ["M9", 120.800, 37.110], ["M9", 120.800, 39.110], ["M9", 120.800, 41.110], ["M9", 120.800, 43.110], ["M9", 114.550, 23.110], ["M9", 114.550, 25.110], ["M9", 114.550, 27.110], ["M9", 114.550, 29.110], ["M9", 114.550, 31.110], ["M9", 114.550, 33.110], ["M9", 114.550, 35.110], ["M9", 114.550, 37.110], ["M9", 114.550, 39.110], ["M9", 114.550, 41.110], ["M9", 114.550, 43.110], ["M9", 108.300, 23.110], ["M9", 108.300, 25.110], ["M9", 108.300, 27.110], ["M9", 108.300, 29.110], ["M9", 108.300, 31.110], ["M9", 108.300, 33.110], ["M9", 108.300, 35.110], ["M9", 108.300, 37.110], ["M9", 108.300, 39.110], ["M9", 108.300, 41.110], ["M9", 108.300, 43.110], ["M9", 220.800, 23.110], ["M9", 220.800, 25.110], ["M9", 220.800, 27.110], ["M9", 220.800, 29.110], ["M9", 220.800, 31.110], ["M9", 220.800, 33.110], ["M9", 220.800, 35.110], ["M9", 220.800, 37.110], ["M9", 220.800, 39.110], ["M9", 220.800, 41.110], ["M9", 220.800, 43.110], ["M9", 214.550, 23.110], ["M9", 214.550, 25.110], ["M9", 214.550, 27.110], ["M9", 214.550, 29.110], ["M9", 214.550, 31.110], ["M9", 214.550, 33.110], ["M9", 214.550, 35.110], ["M9", 214.550, 37.110], ["M9", 214.550, 39.110], ["M9", 214.550, 41.110], ["M9", 214.550, 43.110], ["M9", 208.300, 23.110], ["M9", 208.300, 25.110], ["M9", 208.300, 27.110], ["M9", 208.300, 29.110], ["M9", 208.300, 31.110], ["M9", 208.300, 33.110], ["M9", 208.300, 35.110], ["M9", 208.300, 37.110], ["M9", 208.300, 39.110], ["M9", 208.300, 41.110], ["M9", 208.300, 43.110], ["M9", 320.800, 23.110], ["M9", 320.800, 25.110], ["M9", 320.800, 27.110], ["M9", 320.800, 29.110], ["M9", 320.800, 31.110], ["M9", 320.800, 33.110], ["M9", 320.800, 35.110], ["M9", 320.800, 37.110], ["M9", 320.800, 39.110], ["M9", 320.800, 41.110], ["M9", 320.800, 43.110], ["M9", 314.550, 23.110], ["M9", 314.550, 25.110], ["M9", 314.550, 27.110], ["M9", 314.550, 29.110], ["M9", 314.550, 31.110], ["M9", 314.550, 33.110], ["M9", 314.550, 35.110], ["M9", 314.550, 37.110], ["M9", 314.550, 39.110], ["M9", 314.550, 41.110], ["M9", 314.550, 43.110], ["M9", 308.300, 23.110], ["M9", 308.300, 25.110], ["M9", 308.300, 27.110], ["M9", 308.300, 29.110], ["M9", 308.300, 31.110], ["M9", 308.300, 33.110], ["M9", 308.300, 35.110], ["M9", 308.300, 37.110], ["M9", 308.300, 39.110], ["M9", 308.300, 41.110], ["M9", 308.300, 43.110], ["M9", 420.800, 23.110], ["M9", 420.800, 25.110], ["M9", 420.800, 27.110], ["M9", 420.800, 29.110], ["M9", 420.800, 31.110], ["M9", 420.800, 33.110], ["M9", 420.800, 35.110], ["M9", 420.800, 37.110], ["M9", 420.800, 39.110], ["M9", 420.800, 41.110], ["M9", 420.800, 43.110], ["M9", 414.550, 23.110], ["M9", 414.550, 25.110], ["M9", 414.550, 27.110], ["M9", 414.550, 29.110], ["M9", 414.550, 31.110], ["M9", 414.550, 33.110], ["M9", 414.550, 35.110], ["M9", 414.550, 37.110], ["M9", 414.550, 39.110], ["M9", 414.550, 41.110], ["M9", 414.550, 43.110], ["M9", 408.300, 23.110], ["M9", 408.300, 25.110], ["M9", 408.300, 27.110], ["M9", 408.300, 29.110], ["M9", 408.300, 31.110], ["M9", 408.300, 33.110], ["M9", 408.300, 35.110], ["M9", 408.300, 37.110], ["M9", 408.300, 39.110], ["M9", 408.300, 41.110], ["M9", 408.300, 43.110], ["M9", 520.800, 23.110], ["M9", 520.800, 25.110], ["M9", 520.800, 27.110], ["M9", 520.800, 29.110], ["M9", 520.800, 31.110], ["M9", 520.800, 33.110], ["M9", 520.800, 35.110], ["M9", 520.800, 37.110], ["M9", 520.800, 39.110], ["M9", 520.800, 41.110], ["M9", 520.800, 43.110], ["M9", 514.550, 23.110], ["M9", 514.550, 25.110], ["M9", 514.550, 27.110], ["M9", 514.550, 29.110], ["M9", 514.550, 31.110], ["M9", 514.550, 33.110], ["M9", 514.550, 35.110], ["M9", 514.550, 37.110], ["M9", 514.550, 39.110], ["M9", 514.550, 41.110], ["M9", 514.550, 43.110], ["M9", 508.300, 23.110], ["M9", 508.300, 25.110], ["M9", 508.300, 27.110], ["M9", 508.300, 29.110], ["M9", 508.300, 31.110], ["M9", 508.300, 33.110], ["M9", 508.300, 35.110], ["M9", 508.300, 37.110], ["M9", 508.300, 39.110], ["M9", 508.300, 41.110], ["M9", 508.300, 43.110], ["M9", 70.800, 73.110], ["M9", 70.800, 75.110], ["M9", 70.800, 77.110], ["M9", 70.800, 79.110], ["M9", 70.800, 81.110], ["M9", 70.800, 83.110], ["M9", 70.800, 85.110], ["M9", 70.800, 87.110], ["M9", 70.800, 89.110], ["M9", 70.800, 91.110], ["M9", 70.800, 93.110], ["M9", 64.550, 73.110], ["M9", 64.550, 75.110], ["M9", 64.550, 77.110], ["M9", 64.550, 79.110], ["M9", 64.550, 81.110], ["M9", 64.550, 83.110], ["M9", 64.550, 85.110], ["M9", 64.550, 87.110], ["M9", 64.550, 89.110], ["M9", 64.550, 91.110], ["M9", 64.550, 93.110], ["M9", 58.300, 73.110], ["M9", 58.300, 75.110], ["M9", 58.300, 77.110], ["M9", 58.300, 79.110], ["M9", 58.300, 81.110], ["M9", 58.300, 83.110], ["M9", 58.300, 85.110], ["M9", 58.300, 87.110], ["M9", 58.300, 89.110], ["M9", 58.300, 91.110], ["M9", 58.300, 93.110], ["M9", 170.800, 73.110], ["M9", 170.800, 75.110], ["M9", 170.800, 77.110], ["M9", 170.800, 79.110], ["M9", 170.800, 81.110], ["M9", 170.800, 83.110], ["M9", 170.800, 85.110], ["M9", 170.800, 87.110], ["M9", 170.800, 89.110], ["M9", 170.800, 91.110], ["M9", 170.800, 93.110], ["M9", 164.550, 73.110], ["M9", 164.550, 75.110], ["M9", 164.550, 77.110], ["M9", 164.550, 79.110], ["M9", 164.550, 81.110], ["M9", 164.550, 83.110], ["M9", 164.550, 85.110], ["M9", 164.550, 87.110], ["M9", 164.550, 89.110], ["M9", 164.550, 91.110], ["M9", 164.550, 93.110], ["M9", 158.300, 73.110], ["M9", 158.300, 75.110], ["M9", 158.300, 77.110], ["M9", 158.300, 79.110], ["M9", 158.300, 81.110], ["M9", 158.300, 83.110], ["M9", 158.300, 85.110], ["M9", 158.300, 87.110], ["M9", 158.300, 89.110], ["M9", 158.300, 91.110], ["M9", 158.300, 93.110], ["M9", 270.800, 73.110], ["M9", 270.800, 75.110], ["M9", 270.800, 77.110], ["M9", 270.800, 79.110], ["M9", 270.800, 81.110], ["M9", 270.800, 83.110], ["M9", 270.800, 85.110], ["M9", 270.800, 87.110], ["M9", 270.800, 89.110], ["M9", 270.800, 91.110], ["M9", 270.800, 93.110], ["M9", 264.550, 73.110], ["M9", 264.550, 75.110], ["M9", 264.550, 77.110], ["M9", 264.550, 79.110], ["M9", 264.550, 81.110], ["M9", 264.550, 83.110], ["M9", 264.550, 85.110], ["M9", 264.550, 87.110], ["M9", 264.550, 89.110], ["M9", 264.550, 91.110], ["M9", 264.550, 93.110], ["M9", 258.300, 73.110], ["M9", 258.300, 75.110], ["M9", 258.300, 77.110], ["M9", 258.300, 79.110], ["M9", 258.300, 81.110], ["M9", 258.300, 83.110], ["M9", 258.300, 85.110], ["M9", 258.300, 87.110], ["M9", 258.300, 89.110], ["M9", 258.300, 91.110], ["M9", 258.300, 93.110], ["M9", 370.800, 73.110], ["M9", 370.800, 75.110], ["M9", 370.800, 77.110], ["M9", 370.800, 79.110], ["M9", 370.800, 81.110], ["M9", 370.800, 83.110], ["M9", 370.800, 85.110], ["M9", 370.800, 87.110], ["M9", 370.800, 89.110], ["M9", 370.800, 91.110], ["M9", 370.800, 93.110], ["M9", 364.550, 73.110], ["M9", 364.550, 75.110], ["M9", 364.550, 77.110], ["M9", 364.550, 79.110], ["M9", 364.550, 81.110], ["M9", 364.550, 83.110], ["M9", 364.550, 85.110], ["M9", 364.550, 87.110], ["M9", 364.550, 89.110], ["M9", 364.550, 91.110], ["M9", 364.550, 93.110], ["M9", 358.300, 73.110], ["M9", 358.300, 75.110], ["M9", 358.300, 77.110], ["M9", 358.300, 79.110], ["M9", 358.300, 81.110], ["M9", 358.300, 83.110], ["M9", 358.300, 85.110], ["M9", 358.300, 87.110], ["M9", 358.300, 89.110], ["M9", 358.300, 91.110], ["M9", 358.300, 93.110], ["M9", 470.800, 73.110], ["M9", 470.800, 75.110], ["M9", 470.800, 77.110], ["M9", 470.800, 79.110], ["M9", 470.800, 81.110], ["M9", 470.800, 83.110], ["M9", 470.800, 85.110], ["M9", 470.800, 87.110], ["M9", 470.800, 89.110], ["M9", 470.800, 91.110], ["M9", 470.800, 93.110], ["M9", 464.550, 73.110], ["M9", 464.550, 75.110], ["M9", 464.550, 77.110], ["M9", 464.550, 79.110], ["M9", 464.550, 81.110], ["M9", 464.550, 83.110], ["M9", 464.550, 85.110], ["M9", 464.550, 87.110], ["M9", 464.550, 89.110], ["M9", 464.550, 91.110], ["M9", 464.550, 93.110], ["M9", 458.300, 73.110], ["M9", 458.300, 75.110], ["M9", 458.300, 77.110], ["M9", 458.300, 79.110], ["M9", 458.300, 81.110], ["M9", 458.300, 83.110], ["M9", 458.300, 85.110], ["M9", 458.300, 87.110], ["M9", 458.300, 89.110], ["M9", 458.300, 91.110], ["M9", 458.300, 93.110], ["M9", 20.800, 123.110], ["M9", 20.800, 125.110], ["M9", 20.800, 127.110], ["M9", 20.800, 129.110], ["M9", 20.800, 131.110], ["M9", 20.800, 133.110], ["M9", 20.800, 135.110], ["M9", 20.800, 137.110], ["M9", 20.800, 139.110], ["M9", 20.800, 141.110], ["M9", 20.800, 143.110], ["M9", 14.550, 123.110], ["M9", 14.550, 125.110], ["M9", 14.550, 127.110], ["M9", 14.550, 129.110], ["M9", 14.550, 131.110], ["M9", 14.550, 133.110], ["M9", 14.550, 135.110], ["M9", 14.550, 137.110], ["M9", 14.550, 139.110], ["M9", 14.550, 141.110], ["M9", 14.550, 143.110], ["M9", 8.300, 123.110], ["M9", 8.300, 125.110], ["M9", 8.300, 127.110], ["M9", 8.300, 129.110], ["M9", 8.300, 131.110], ["M9", 8.300, 133.110], ["M9", 8.300, 135.110], ["M9", 8.300, 137.110], ["M9", 8.300, 139.110], ["M9", 8.300, 141.110], ["M9", 8.300, 143.110], ["M9", 120.800, 123.110], ["M9", 120.800, 125.110], ["M9", 120.800, 127.110], ["M9", 120.800, 129.110], ["M9", 120.800, 131.110], ["M9", 120.800, 133.110], ["M9", 120.800, 135.110], ["M9", 120.800, 137.110], ["M9", 120.800, 139.110], ["M9", 120.800, 141.110], ["M9", 120.800, 143.110], ["M9", 114.550, 123.110], ["M9", 114.550, 125.110], ["M9", 114.550, 127.110], ["M9", 114.550, 129.110], ["M9", 114.550, 131.110], ["M9", 114.550, 133.110], ["M9", 114.550, 135.110], ["M9", 114.550, 137.110], ["M9", 114.550, 139.110], ["M9", 114.550, 141.110], ["M9", 114.550, 143.110], ["M9", 108.300, 123.110], ["M9", 108.300, 125.110], ["M9", 108.300, 127.110], ["M9", 108.300, 129.110], ["M9", 108.300, 131.110], ["M9", 108.300, 133.110], ["M9", 108.300, 135.110], ["M9", 108.300, 137.110], ["M9", 108.300, 139.110], ["M9", 108.300, 141.110], ["M9", 108.300, 143.110], ["M9", 220.800, 123.110], ["M9", 220.800, 125.110], ["M9", 220.800, 127.110], ["M9", 220.800, 129.110], ["M9", 220.800, 131.110], ["M9", 220.800, 133.110], ["M9", 220.800, 135.110], ["M9", 220.800, 137.110], ["M9", 220.800, 139.110], ["M9", 220.800, 141.110], ["M9", 220.800, 143.110], ["M9", 214.550, 123.110], ["M9", 214.550, 125.110], ["M9", 214.550, 127.110], ["M9", 214.550, 129.110], ["M9", 214.550, 131.110], ["M9", 214.550, 133.110], ["M9", 214.550, 135.110], ["M9", 214.550, 137.110], ["M9", 214.550, 139.110], ["M9", 214.550, 141.110], ["M9", 214.550, 143.110], ["M9", 208.300, 123.110], ["M9", 208.300, 125.110], ["M9", 208.300, 127.110], ["M9", 208.300, 129.110], ["M9", 208.300, 131.110], ["M9", 208.300, 133.110], ["M9", 208.300, 135.110], ["M9", 208.300, 137.110], ["M9", 208.300, 139.110], ["M9", 208.300, 141.110], ["M9", 208.300, 143.110], ["M9", 320.800, 123.110], ["M9", 320.800, 125.110], ["M9", 320.800, 127.110], ["M9", 320.800, 129.110], ["M9", 320.800, 131.110], ["M9", 320.800, 133.110], ["M9", 320.800, 135.110], ["M9", 320.800, 137.110], ["M9", 320.800, 139.110], ["M9", 320.800, 141.110], ["M9", 320.800, 143.110], ["M9", 314.550, 123.110], ["M9", 314.550, 125.110], ["M9", 314.550, 127.110], ["M9", 314.550, 129.110], ["M9", 314.550, 131.110], ["M9", 314.550, 133.110], ["M9", 314.550, 135.110], ["M9", 314.550, 137.110], ["M9", 314.550, 139.110], ["M9", 314.550, 141.110], ["M9", 314.550, 143.110], ["M9", 308.300, 123.110], ["M9", 308.300, 125.110], ["M9", 308.300, 127.110], ["M9", 308.300, 129.110], ["M9", 308.300, 131.110], ["M9", 308.300, 133.110], ["M9", 308.300, 135.110], ["M9", 308.300, 137.110], ["M9", 308.300, 139.110], ["M9", 308.300, 141.110], ["M9", 308.300, 143.110], ["M9", 420.800, 123.110], ["M9", 420.800, 125.110], ["M9", 420.800, 127.110], ["M9", 420.800, 129.110], ["M9", 420.800, 131.110], ["M9", 420.800, 133.110], ["M9", 420.800, 135.110], ["M9", 420.800, 137.110], ["M9", 420.800, 139.110], ["M9", 420.800, 141.110], ["M9", 420.800, 143.110], ["M9", 414.550, 123.110], ["M9", 414.550, 125.110], ["M9", 414.550, 127.110], ["M9", 414.550, 129.110], ["M9", 414.550, 131.110], ["M9", 414.550, 133.110], ["M9", 414.550, 135.110], ["M9", 414.550, 137.110], ["M9", 414.550, 139.110], ["M9", 414.550, 141.110], ["M9", 414.550, 143.110], ["M9", 408.300, 123.110], ["M9", 408.300, 125.110], ["M9", 408.300, 127.110], ["M9", 408.300, 129.110], ["M9", 408.300, 131.110], ["M9", 408.300, 133.110], ["M9", 408.300, 135.110], ["M9", 408.300, 137.110], ["M9", 408.300, 139.110], ["M9", 408.300, 141.110], ["M9", 408.300, 143.110], ["M9", 520.800, 123.110], ["M9", 520.800, 125.110], ["M9", 520.800, 127.110], ["M9", 520.800, 129.110], ["M9", 520.800, 131.110], ["M9", 520.800, 133.110], ["M9", 520.800, 135.110], ["M9", 520.800, 137.110], ["M9", 520.800, 139.110], ["M9", 520.800, 141.110], ["M9", 520.800, 143.110], ["M9", 514.550, 123.110], ["M9", 514.550, 125.110], ["M9", 514.550, 127.110], ["M9", 514.550, 129.110], ["M9", 514.550, 131.110], ["M9", 514.550, 133.110], ["M9", 514.550, 135.110], ["M9", 514.550, 137.110], ["M9", 514.550, 139.110], ["M9", 514.550, 141.110], ["M9", 514.550, 143.110], ["M9", 508.300, 123.110], ["M9", 508.300, 125.110], ["M9", 508.300, 127.110], ["M9", 508.300, 129.110], ["M9", 508.300, 131.110], ["M9", 508.300, 133.110], ["M9", 508.300, 135.110], ["M9", 508.300, 137.110], ["M9", 508.300, 139.110], ["M9", 508.300, 141.110], ["M9", 508.300, 143.110], ["M9", 70.800, 173.110], ["M9", 70.800, 175.110], ["M9", 70.800, 177.110], ["M9", 70.800, 179.110], ["M9", 70.800, 181.110], ["M9", 70.800, 183.110], ["M9", 70.800, 185.110], ["M9", 70.800, 187.110], ["M9", 70.800, 189.110], ["M9", 70.800, 191.110], ["M9", 70.800, 193.110], ["M9", 64.550, 173.110], ["M9", 64.550, 175.110], ["M9", 64.550, 177.110], ["M9", 64.550, 179.110], ["M9", 64.550, 181.110], ["M9", 64.550, 183.110], ["M9", 64.550, 185.110], ["M9", 64.550, 187.110], ["M9", 64.550, 189.110], ["M9", 64.550, 191.110], ["M9", 64.550, 193.110], ["M9", 58.300, 173.110], ["M9", 58.300, 175.110], ["M9", 58.300, 177.110], ["M9", 58.300, 179.110], ["M9", 58.300, 181.110], ["M9", 58.300, 183.110], ["M9", 58.300, 185.110], ["M9", 58.300, 187.110], ["M9", 58.300, 189.110], ["M9", 58.300, 191.110], ["M9", 58.300, 193.110], ["M9", 170.800, 173.110], ["M9", 170.800, 175.110], ["M9", 170.800, 177.110], ["M9", 170.800, 179.110], ["M9", 170.800, 181.110], ["M9", 170.800, 183.110], ["M9", 170.800, 185.110], ["M9", 170.800, 187.110], ["M9", 170.800, 189.110], ["M9", 170.800, 191.110], ["M9", 170.800, 193.110], ["M9", 164.550, 173.110], ["M9", 164.550, 175.110], ["M9", 164.550, 177.110], ["M9", 164.550, 179.110], ["M9", 164.550, 181.110], ["M9", 164.550, 183.110], ["M9", 164.550, 185.110], ["M9", 164.550, 187.110], ["M9", 164.550, 189.110], ["M9", 164.550, 191.110], ["M9", 164.550, 193.110], ["M9", 158.300, 173.110], ["M9", 158.300, 175.110], ["M9", 158.300, 177.110], ["M9", 158.300, 179.110], ["M9", 158.300, 181.110], ["M9", 158.300, 183.110], ["M9", 158.300, 185.110], ["M9", 158.300, 187.110], ["M9", 158.300, 189.110], ["M9", 158.300, 191.110], ["M9", 158.300, 193.110], ["M9", 270.800, 173.110], ["M9", 270.800, 175.110], ["M9", 270.800, 177.110], ["M9", 270.800, 179.110], ["M9", 270.800, 181.110], ["M9", 270.800, 183.110], ["M9", 270.800, 185.110], ["M9", 270.800, 187.110], ["M9", 270.800, 189.110], ["M9", 270.800, 191.110], ["M9", 270.800, 193.110], ["M9", 264.550, 173.110], ["M9", 264.550, 175.110], ["M9", 264.550, 177.110], ["M9", 264.550, 179.110], ["M9", 264.550, 181.110], ["M9", 264.550, 183.110], ["M9", 264.550, 185.110], ["M9", 264.550, 187.110], ["M9", 264.550, 189.110], ["M9", 264.550, 191.110], ["M9", 264.550, 193.110], ["M9", 258.300, 173.110], ["M9", 258.300, 175.110], ["M9", 258.300, 177.110], ["M9", 258.300, 179.110], ["M9", 258.300, 181.110], ["M9", 258.300, 183.110], ["M9", 258.300, 185.110], ["M9", 258.300, 187.110], ["M9", 258.300, 189.110], ["M9", 258.300, 191.110], ["M9", 258.300, 193.110], ["M9", 370.800, 173.110], ["M9", 370.800, 175.110], ["M9", 370.800, 177.110], ["M9", 370.800, 179.110], ["M9", 370.800, 181.110], ["M9", 370.800, 183.110], ["M9", 370.800, 185.110], ["M9", 370.800, 187.110], ["M9", 370.800, 189.110], ["M9", 370.800, 191.110], ["M9", 370.800, 193.110], ["M9", 364.550, 173.110], ["M9", 364.550, 175.110], ["M9", 364.550, 177.110], ["M9", 364.550, 179.110], ["M9", 364.550, 181.110], ["M9", 364.550, 183.110], ["M9", 364.550, 185.110], ["M9", 364.550, 187.110], ["M9", 364.550, 189.110], ["M9", 364.550, 191.110], ["M9", 364.550, 193.110], ["M9", 358.300, 173.110], ["M9", 358.300, 175.110], ["M9", 358.300, 177.110], ["M9", 358.300, 179.110], ["M9", 358.300, 181.110], ["M9", 358.300, 183.110], ["M9", 358.300, 185.110], ["M9", 358.300, 187.110], ["M9", 358.300, 189.110], ["M9", 358.300, 191.110], ["M9", 358.300, 193.110], ["M9", 470.800, 173.110], ["M9", 470.800, 175.110], ["M9", 470.800, 177.110], ["M9", 470.800, 179.110], ["M9", 470.800, 181.110], ["M9", 470.800, 183.110], ["M9", 470.800, 185.110], ["M9", 470.800, 187.110], ["M9", 470.800, 189.110], ["M9", 470.800, 191.110], ["M9", 470.800, 193.110], ["M9", 464.550, 173.110], ["M9", 464.550, 175.110], ["M9", 464.550, 177.110], ["M9", 464.550, 179.110], ["M9", 464.550, 181.110], ["M9", 464.550, 183.110], ["M9", 464.550, 185.110], ["M9", 464.550, 187.110], ["M9", 464.550, 189.110], ["M9", 464.550, 191.110], ["M9", 464.550, 193.110], ["M9", 458.300, 173.110], ["M9", 458.300, 175.110], ["M9", 458.300, 177.110], ["M9", 458.300, 179.110], ["M9", 458.300, 181.110], ["M9", 458.300, 183.110], ["M9", 458.300, 185.110], ["M9", 458.300, 187.110], ["M9", 458.300, 189.110], ["M9", 458.300, 191.110], ["M9", 458.300, 193.110], ["M9", 20.800, 223.110], ["M9", 20.800, 225.110], ["M9", 20.800, 227.110], ["M9", 20.800, 229.110], ["M9", 20.800, 231.110], ["M9", 20.800, 233.110], ["M9", 20.800, 235.110], ["M9", 20.800, 237.110], ["M9", 20.800, 239.110], ["M9", 20.800, 241.110], ["M9", 20.800, 243.110], ["M9", 14.550, 223.110], ["M9", 14.550, 225.110], ["M9", 14.550, 227.110], ["M9", 14.550, 229.110], ["M9", 14.550, 231.110], ["M9", 14.550, 233.110], ["M9", 14.550, 235.110], ["M9", 14.550, 237.110], ["M9", 14.550, 239.110], ["M9", 14.550, 241.110], ["M9", 14.550, 243.110], ["M9", 8.300, 223.110], ["M9", 8.300, 225.110], ["M9", 8.300, 227.110], ["M9", 8.300, 229.110], ["M9", 8.300, 231.110], ["M9", 8.300, 233.110], ["M9", 8.300, 235.110], ["M9", 8.300, 237.110], ["M9", 8.300, 239.110], ["M9", 8.300, 241.110], ["M9", 8.300, 243.110], ["M9", 120.800, 223.110], ["M9", 120.800, 225.110], ["M9", 120.800, 227.110], ["M9", 120.800, 229.110], ["M9", 120.800, 231.110], ["M9", 120.800, 233.110], ["M9", 120.800, 235.110], ["M9", 120.800, 237.110], ["M9", 120.800, 239.110], ["M9", 120.800, 241.110], ["M9", 120.800, 243.110], ["M9", 114.550, 223.110], ["M9", 114.550, 225.110], ["M9", 114.550, 227.110], ["M9", 114.550, 229.110], ["M9", 114.550, 231.110], ["M9", 114.550, 233.110], ["M9", 114.550, 235.110], ["M9", 114.550, 237.110], ["M9", 114.550, 239.110], ["M9", 114.550, 241.110], ["M9", 114.550, 243.110], ["M9", 108.300, 223.110], ["M9", 108.300, 225.110], ["M9", 108.300, 227.110], ["M9", 108.300, 229.110], ["M9", 108.300, 231.110], ["M9", 108.300, 233.110], ["M9", 108.300, 235.110], ["M9", 108.300, 237.110], ["M9", 108.300, 239.110], ["M9", 108.300, 241.110], ["M9", 108.300, 243.110], ["M9", 220.800, 223.110], ["M9", 220.800, 225.110], ["M9", 220.800, 227.110], ["M9", 220.800, 229.110], ["M9", 220.800, 231.110], ["M9", 220.800, 233.110], ["M9", 220.800, 235.110], ["M9", 220.800, 237.110], ["M9", 220.800, 239.110], ["M9", 220.800, 241.110], ["M9", 220.800, 243.110], ["M9", 214.550, 223.110], ["M9", 214.550, 225.110], ["M9", 214.550, 227.110], ["M9", 214.550, 229.110], ["M9", 214.550, 231.110], ["M9", 214.550, 233.110], ["M9", 214.550, 235.110], ["M9", 214.550, 237.110], ["M9", 214.550, 239.110], ["M9", 214.550, 241.110], ["M9", 214.550, 243.110], ["M9", 208.300, 223.110], ["M9", 208.300, 225.110], ["M9", 208.300, 227.110], ["M9", 208.300, 229.110], ["M9", 208.300, 231.110], ["M9", 208.300, 233.110], ["M9", 208.300, 235.110], ["M9", 208.300, 237.110], ["M9", 208.300, 239.110], ["M9", 208.300, 241.110], ["M9", 208.300, 243.110], ["M9", 320.800, 223.110], ["M9", 320.800, 225.110], ["M9", 320.800, 227.110], ["M9", 320.800, 229.110], ["M9", 320.800, 231.110], ["M9", 320.800, 233.110], ["M9", 320.800, 235.110], ["M9", 320.800, 237.110], ["M9", 320.800, 239.110], ["M9", 320.800, 241.110], ["M9", 320.800, 243.110], ["M9", 314.550, 223.110], ["M9", 314.550, 225.110], ["M9", 314.550, 227.110], ["M9", 314.550, 229.110], ["M9", 314.550, 231.110], ["M9", 314.550, 233.110], ["M9", 314.550, 235.110], ["M9", 314.550, 237.110], ["M9", 314.550, 239.110], ["M9", 314.550, 241.110], ["M9", 314.550, 243.110], ["M9", 308.300, 223.110], ["M9", 308.300, 225.110], ["M9", 308.300, 227.110], ["M9", 308.300, 229.110], ["M9", 308.300, 231.110], ["M9", 308.300, 233.110], ["M9", 308.300, 235.110], ["M9", 308.300, 237.110], ["M9", 308.300, 239.110], ["M9", 308.300, 241.110], ["M9", 308.300, 243.110], ["M9", 420.800, 223.110], ["M9", 420.800, 225.110], ["M9", 420.800, 227.110], ["M9", 420.800, 229.110], ["M9", 420.800, 231.110], ["M9", 420.800, 233.110], ["M9", 420.800, 235.110], ["M9", 420.800, 237.110], ["M9", 420.800, 239.110], ["M9", 420.800, 241.110], ["M9", 420.800, 243.110], ["M9", 414.550, 223.110], ["M9", 414.550, 225.110], ["M9", 414.550, 227.110], ["M9", 414.550, 229.110], ["M9", 414.550, 231.110], ["M9", 414.550, 233.110], ["M9", 414.550, 235.110], ["M9", 414.550, 237.110], ["M9", 414.550, 239.110], ["M9", 414.550, 241.110], ["M9", 414.550, 243.110], ["M9", 408.300, 223.110], ["M9", 408.300, 225.110], ["M9", 408.300, 227.110], ["M9", 408.300, 229.110], ["M9", 408.300, 231.110], ["M9", 408.300, 233.110], ["M9", 408.300, 235.110], ["M9", 408.300, 237.110], ["M9", 408.300, 239.110], ["M9", 408.300, 241.110], ["M9", 408.300, 243.110], ["M9", 520.800, 223.110], ["M9", 520.800, 225.110], ["M9", 520.800, 227.110], ["M9", 520.800, 229.110], ["M9", 520.800, 231.110], ["M9", 520.800, 233.110], ["M9", 520.800, 235.110], ["M9", 520.800, 237.110], ["M9", 520.800, 239.110], ["M9", 520.800, 241.110], ["M9", 520.800, 243.110], ["M9", 514.550, 223.110], ["M9", 514.550, 225.110], ["M9", 514.550, 227.110], ["M9", 514.550, 229.110], ["M9", 514.550, 231.110], ["M9", 514.550, 233.110], ["M9", 514.550, 235.110], ["M9", 514.550, 237.110], ["M9", 514.550, 239.110], ["M9", 514.550, 241.110], ["M9", 514.550, 243.110], ["M9", 508.300, 223.110], ["M9", 508.300, 225.110], ["M9", 508.300, 227.110], ["M9", 508.300, 229.110], ["M9", 508.300, 231.110], ["M9", 508.300, 233.110], ["M9", 508.300, 235.110], ["M9", 508.300, 237.110], ["M9", 508.300, 239.110], ["M9", 508.300, 241.110], ["M9", 508.300, 243.110]]
sources.VSS = [["M9", 73.925, 23.110], ["M9", 73.925, 25.110], ["M9", 73.925, 27.110], ["M9", 73.925, 29.110], ["M9", 73.925, 31.110], ["M9", 73.925, 33.110], ["M9", 73.925, 35.110], ["M9", 73.925, 37.110], ["M9", 73.925, 39.110], ["M9", 73.925, 41.110], ["M9", 73.925, 43.110], ["M9", 67.675, 23.110], ["M9", 67.675, 25.110], ["M9", 67.675, 27.110], ["M9", 67.675, 29.110], ["M9", 67.675, 31.110], ["M9", 67.675, 33.110], ["M9", 67.675, 35.110], ["M9", 67.675, 37.110], ["M9", 67.675, 39.110], ["M9", 67.675, 41.110], ["M9", 67.675, 43.110], ["M9", 61.425, 23.110], ["M9", 61.425, 25.110], ["M9", 61.425, 27.110], ["M9", 61.425, 29.110], ["M9", 61.425, 31.110], ["M9", 61.425, 33.110], ["M9", 61.425, 35.110], ["M9", 61.425, 37.110], ["M9", 61.425, 39.110], ["M9", 61.425, 41.110], ["M9", 61.425, 43.110], ["M9", 173.925, 23.110], ["M9", 173.925, 25.110], ["M9", 173.925, 27.110], ["M9", 173.925, 29.110], ["M9", 173.925, 31.110], ["M9", 173.925, 33.110], ["M9", 173.925, 35.110], ["M9", 173.925, 37.110], ["M9", 173.925, 39.110], ["M9", 173.925, 41.110], ["M9", 173.925, 43.110], ["M9", 167.675, 23.110], ["M9", 167.675, 25.110], ["M9", 167.675, 27.110], ["M9", 167.675, 29.110], ["M9", 167.675, 31.110], ["M9", 167.675, 33.110], ["M9", 167.675, 35.110], ["M9", 167.675, 37.110], ["M9", 167.675, 39.110], ["M9", 167.675, 41.110], ["M9", 167.675, 43.110], ["M9", 161.425, 23.110], ["M9", 161.425, 25.110], ["M9", 161.425, 27.110], ["M9", 161.425, 29.110], ["M9", 161.425, 31.110], ["M9", 161.425, 33.110], ["M9", 161.425, 35.110], ["M9", 161.425, 37.110], ["M9", 161.425, 39.110], ["M9", 161.425, 41.110], ["M9", 161.425, 43.110], ["M9", 273.925, 23.110], ["M9", 273.925, 25.110], ["M9", 273.925, 27.110], ["M9", 273.925, 29.110], ["M9", 273.925, 31.110], ["M9", 273.925, 33.110], ["M9", 273.925, 35.110], ["M9", 273.925, 37.110], ["M9", 273.925, 39.110], ["M9", 273.925, 41.110], ["M9", 273.925, 43.110], ["M9", 267.675, 23.110], ["M9", 267.675, 25.110], ["M9", 267.675, 27.110], ["M9", 267.675, 29.110], ["M9", 267.675, 31.110], ["M9", 267.675, 33.110], ["M9", 267.675, 35.110], ["M9", 267.675, 37.110], ["M9", 267.675, 39.110], ["M9", 267.675, 41.110], ["M9", 267.675, 43.110], ["M9", 261.425, 23.110], ["M9", 261.425, 25.110], ["M9", 261.425, 27.110], ["M9", 261.425, 29.110], ["M9", 261.425, 31.110], ["M9", 261.425, 33.110], ["M9", 261.425, 35.110], ["M9", 261.425, 37.110], ["M9", 261.425, 39.110], ["M9", 261.425, 41.110], ["M9", 261.425, 43.110], ["M9", 373.925, 23.110], ["M9", 373.925, 25.110], ["M9", 373.925, 27.110], ["M9", 373.925, 29.110], ["M9", 373.925, 31.110], ["M9", 373.925, 33.110], ["M9", 373.925, 35.110], ["M9", 373.925, 37.110], ["M9", 373.925, 39.110], ["M9", 373.925, 41.110], ["M9", 373.925, 43.110], ["M9", 367.675, 23.110], ["M9", 367.675, 25.110], ["M9", 367.675, 27.110], ["M9", 367.675, 29.110], ["M9", 367.675, 31.110], ["M9", 367.675, 33.110], ["M9", 367.675, 35.110], ["M9", 367.675, 37.110], ["M9", 367.675, 39.110], ["M9", 367.675, 41.110], ["M9", 367.675, 43.110], ["M9", 361.425, 23.110], ["M9", 361.425, 25.110], ["M9", 361.425, 27.110], ["M9", 361.425, 29.110], ["M9", 361.425, 31.110], ["M9", 361.425, 33.110], ["M9", 361.425, 35.110], ["M9", 361.425, 37.110], ["M9", 361.425, 39.110], ["M9", 361.425, 41.110], ["M9", 361.425, 43.110], ["M9", 473.925, 23.110], ["M9", 473.925, 25.110], ["M9", 473.925, 27.110], ["M9", 473.925, 29.110], ["M9", 473.925, 31.110], ["M9", 473.925, 33.110], ["M9", 473.925, 35.110], ["M9", 473.925, 37.110], ["M9", 473.925, 39.110], ["M9", 473.925, 41.110], ["M9", 473.925, 43.110], ["M9", 467.675, 23.110], ["M9", 467.675, 25.110], ["M9", 467.675, 27.110], ["M9", 467.675, 29.110], ["M9", 467.675, 31.110], ["M9", 467.675, 33.110], ["M9", 467.675, 35.110], ["M9", 467.675, 37.110], ["M9", 467.675, 39.110], ["M9", 467.675, 41.110], ["M9", 467.675, 43.110], ["M9", 461.425, 23.110], ["M9", 461.425, 25.110], ["M9", 461.425, 27.110], ["M9", 461.425, 29.110], ["M9", 461.425, 31.110], ["M9", 461.425, 33.110], ["M9", 461.425, 35.110], ["M9", 461.425, 37.110], ["M9", 461.425, 39.110], ["M9", 461.425, 41.110], ["M9", 461.425, 43.110], ["M9", 23.925, 73.110], ["M9", 23.925, 75.110], ["M9", 23.925, 77.110], ["M9", 23.925, 79.110], ["M9", 23.925, 81.110], ["M9", 23.925, 83.110], ["M9", 23.925, 85.110], ["M9", 23.925, 87.110], ["M9", 23.925, 89.110], ["M9", 23.925, 91.110], ["M9", 23.925, 93.110], ["M9", 17.675, 73.110], ["M9", 17.675, 75.110], ["M9", 17.675, 77.110], ["M9", 17.675, 79.110], ["M9", 17.675, 81.110], ["M9", 17.675, 83.110], ["M9", 17.675, 85.110], ["M9", 17.675, 87.110], ["M9", 17.675, 89.110], ["M9", 17.675, 91.110], ["M9", 17.675, 93.110], ["M9", 11.425, 73.110], ["M9", 11.425, 75.110], ["M9", 11.425, 77.110], ["M9", 11.425, 79.110], ["M9", 11.425, 81.110], ["M9", 11.425, 83.110], ["M9", 11.425, 85.110], ["M9", 11.425, 87.110], ["M9", 11.425, 89.110], ["M9", 11.425, 91.110], ["M9", 11.425, 93.110], ["M9", 123.925, 73.110], ["M9", 123.925, 75.110], ["M9", 123.925, 77.110], ["M9", 123.925, 79.110], ["M9", 123.925, 81.110], ["M9", 123.925, 83.110], ["M9", 123.925, 85.110], ["M9", 123.925, 87.110], ["M9", 123.925, 89.110], ["M9", 123.925, 91.110], ["M9", 123.925, 93.110], ["M9", 117.675, 73.110], ["M9", 117.675, 75.110], ["M9", 117.675, 77.110], ["M9", 117.675, 79.110], ["M9", 117.675, 81.110], ["M9", 117.675, 83.110], ["M9", 117.675, 85.110], ["M9", 117.675, 87.110], ["M9", 117.675, 89.110], ["M9", 117.675, 91.110], ["M9", 117.675, 93.110], ["M9", 111.425, 73.110], ["M9", 111.425, 75.110], ["M9", 111.425, 77.110], ["M9", 111.425, 79.110], ["M9", 111.425, 81.110], ["M9", 111.425, 83.110], ["M9", 111.425, 85.110], ["M9", 111.425, 87.110], ["M9", 111.425, 89.110], ["M9", 111.425, 91.110], ["M9", 111.425, 93.110], ["M9", 223.925, 73.110], ["M9", 223.925, 75.110], ["M9", 223.925, 77.110], ["M9", 223.925, 79.110], ["M9", 223.925, 81.110], ["M9", 223.925, 83.110], ["M9", 223.925, 85.110], ["M9", 223.925, 87.110], ["M9", 223.925, 89.110], ["M9", 223.925, 91.110], ["M9", 223.925, 93.110], ["M9", 217.675, 73.110], ["M9", 217.675, 75.110], ["M9", 217.675, 77.110], ["M9", 217.675, 79.110], ["M9", 217.675, 81.110], ["M9", 217.675, 83.110], ["M9", 217.675, 85.110], ["M9", 217.675, 87.110], ["M9", 217.675, 89.110], ["M9", 217.675, 91.110], ["M9", 217.675, 93.110], ["M9", 211.425, 73.110], ["M9", 211.425, 75.110], ["M9", 211.425, 77.110], ["M9", 211.425, 79.110], ["M9", 211.425, 81.110], ["M9", 211.425, 83.110], ["M9", 211.425, 85.110], ["M9", 211.425, 87.110], ["M9", 211.425, 89.110], ["M9", 211.425, 91.110], ["M9", 211.425, 93.110], ["M9", 323.925, 73.110], ["M9", 323.925, 75.110], ["M9", 323.925, 77.110], ["M9", 323.925, 79.110], ["M9", 323.925, 81.110], ["M9", 323.925, 83.110], ["M9", 323.925, 85.110], ["M9", 323.925, 87.110], ["M9", 323.925, 89.110], ["M9", 323.925, 91.110], ["M9", 323.925, 93.110], ["M9", 317.675, 73.110], ["M9", 317.675, 75.110], ["M9", 317.675, 77.110], ["M9", 317.675, 79.110], ["M9", 317.675, 81.110], ["M9", 317.675, 83.110], ["M9", 317.675, 85.110], ["M9", 317.675, 87.110], ["M9", 317.675, 89.110], ["M9", 317.675, 91.110], ["M9", 317.675, 93.110], ["M9", 311.425, 73.110], ["M9", 311.425, 75.110], ["M9", 311.425, 77.110], ["M9", 311.425, 79.110], ["M9", 311.425, 81.110], ["M9", 311.425, 83.110], ["M9", 311.425, 85.110], ["M9", 311.425, 87.110], ["M9", 311.425, 89.110], ["M9", 311.425, 91.110], ["M9", 311.425, 93.110], ["M9", 423.925, 73.110], ["M9", 423.925, 75.110], ["M9", 423.925, 77.110], ["M9", 423.925, 79.110], ["M9", 423.925, 81.110], ["M9", 423.925, 83.110], ["M9", 423.925, 85.110], ["M9", 423.925, 87.110], ["M9", 423.925, 89.110], ["M9", 423.925, 91.110], ["M9", 423.925, 93.110], ["M9", 417.675, 73.110], ["M9", 417.675, 75.110], ["M9", 417.675, 77.110], ["M9", 417.675, 79.110], ["M9", 417.675, 81.110], ["M9", 417.675, 83.110], ["M9", 417.675, 85.110], ["M9", 417.675, 87.110], ["M9", 417.675, 89.110], ["M9", 417.675, 91.110], ["M9", 417.675, 93.110], ["M9", 411.425, 73.110], ["M9", 411.425, 75.110], ["M9", 411.425, 77.110], ["M9", 411.425, 79.110], ["M9", 411.425, 81.110], ["M9", 411.425, 83.110], ["M9", 411.425, 85.110], ["M9", 411.425, 87.110], ["M9", 411.425, 89.110], ["M9", 411.425, 91.110], ["M9", 411.425, 93.110], ["M9", 523.925, 73.110], ["M9", 523.925, 75.110], ["M9", 523.925, 77.110], ["M9", 523.925, 79.110], ["M9", 523.925, 81.110], ["M9", 523.925, 83.110], ["M9", 523.925, 85.110], ["M9", 523.925, 87.110], ["M9", 523.925, 89.110], ["M9", 523.925, 91.110], ["M9", 523.925, 93.110], ["M9", 517.675, 73.110], ["M9", 517.675, 75.110], ["M9", 517.675, 77.110], ["M9", 517.675, 79.110], ["M9", 517.675, 81.110], ["M9", 517.675, 83.110], ["M9", 517.675, 85.110], ["M9", 517.675, 87.110], ["M9", 517.675, 89.110], ["M9", 517.675, 91.110], ["M9", 517.675, 93.110], ["M9", 511.425, 73.110], ["M9", 511.425, 75.110], ["M9", 511.425, 77.110], ["M9", 511.425, 79.110], ["M9", 511.425, 81.110], ["M9", 511.425, 83.110], ["M9", 511.425, 85.110], ["M9", 511.425, 87.110], ["M9", 511.425, 89.110], ["M9", 511.425, 91.110], ["M9", 511.425, 93.110], ["M9", 73.925, 123.110], ["M9", 73.925, 125.110], ["M9", 73.925, 127.110], ["M9", 73.925, 129.110], ["M9", 73.925, 131.110], ["M9", 73.925, 133.110], ["M9", 73.925, 135.110], ["M9", 73.925, 137.110], ["M9", 73.925, 139.110], ["M9", 73.925, 141.110], ["M9", 73.925, 143.110], ["M9", 67.675, 123.110], ["M9", 67.675, 125.110], ["M9", 67.675, 127.110], ["M9", 67.675, 129.110], ["M9", 67.675, 131.110], ["M9", 67.675, 133.110], ["M9", 67.675, 135.110], ["M9", 67.675, 137.110], ["M9", 67.675, 139.110], ["M9", 67.675, 141.110], ["M9", 67.675, 143.110], ["M9", 61.425, 123.110], ["M9", 61.425, 125.110], ["M9", 61.425, 127.110], ["M9", 61.425, 129.110], ["M9", 61.425, 131.110], ["M9", 61.425, 133.110], ["M9", 61.425, 135.110], ["M9", 61.425, 137.110], ["M9", 61.425, 139.110], ["M9", 61.425, 141.110], ["M9", 61.425, 143.110], ["M9", 173.925, 123.110], ["M9", 173.925, 125.110], ["M9", 173.925, 127.110], ["M9", 173.925, 129.110], ["M9", 173.925, 131.110], ["M9", 173.925, 133.110], ["M9", 173.925, 135.110], ["M9", 173.925, 137.110], ["M9", 173.925, 139.110], ["M9", 173.925, 141.110], ["M9", 173.925, 143.110], ["M9", 167.675, 123.110], ["M9", 167.675, 125.110], ["M9", 167.675, 127.110], ["M9", 167.675, 129.110], ["M9", 167.675, 131.110], ["M9", 167.675, 133.110], ["M9", 167.675, 135.110], ["M9", 167.675, 137.110], ["M9", 167.675, 139.110], ["M9", 167.675, 141.110], ["M9", 167.675, 143.110], ["M9", 161.425, 123.110], ["M9", 161.425, 125.110], ["M9", 161.425, 127.110], ["M9", 161.425, 129.110], ["M9", 161.425, 131.110], ["M9", 161.425, 133.110], ["M9", 161.425, 135.110], ["M9", 161.425, 137.110], ["M9", 161.425, 139.110], ["M9", 161.425, 141.110], ["M9", 161.425, 143.110], ["M9", 273.925, 123.110], ["M9", 273.925, 125.110], ["M9", 273.925, 127.110], ["M9", 273.925, 129.110], ["M9", 273.925, 131.110], ["M9", 273.925, 133.110], ["M9", 273.925, 135.110], ["M9", 273.925, 137.110], ["M9", 273.925, 139.110], ["M9", 273.925, 141.110], ["M9", 273.925, 143.110], ["M9", 267.675, 123.110], ["M9", 267.675, 125.110], ["M9", 267.675, 127.110], ["M9", 267.675, 129.110], ["M9", 267.675, 131.110], ["M9", 267.675, 133.110], ["M9", 267.675, 135.110], ["M9", 267.675, 137.110], ["M9", 267.675, 139.110], ["M9", 267.675, 141.110], ["M9", 267.675, 143.110], ["M9", 261.425, 123.110], ["M9", 261.425, 125.110], ["M9", 261.425, 127.110], ["M9", 261.425, 129.110], ["M9", 261.425, 131.110], ["M9", 261.425, 133.110], ["M9", 261.425, 135.110], ["M9", 261.425, 137.110], ["M9", 261.425, 139.110], ["M9", 261.425, 141.110], ["M9", 261.425, 143.110], ["M9", 373.925, 123.110], ["M9", 373.925, 125.110], ["M9", 373.925, 127.110], ["M9", 373.925, 129.110], ["M9", 373.925, 131.110], ["M9", 373.925, 133.110], ["M9", 373.925, 135.110], ["M9", 373.925, 137.110], ["M9", 373.925, 139.110], ["M9", 373.925, 141.110], ["M9", 373.925, 143.110], ["M9", 367.675, 123.110], ["M9", 367.675, 125.110], ["M9", 367.675, 127.110], ["M9", 367.675, 129.110], ["M9", 367.675, 131.110], ["M9", 367.675, 133.110], ["M9", 367.675, 135.110], ["M9", 367.675, 137.110], ["M9", 367.675, 139.110], ["M9", 367.675, 141.110], ["M9", 367.675, 143.110], ["M9", 361.425, 123.110], ["M9", 361.425, 125.110], ["M9", 361.425, 127.110], ["M9", 361.425, 129.110], ["M9", 361.425, 131.110], ["M9", 361.425, 133.110], ["M9", 361.425, 135.110], ["M9", 361.425, 137.110], ["M9", 361.425, 139.110], ["M9", 361.425, 141.110], ["M9", 361.425, 143.110], ["M9", 473.925, 123.110], ["M9", 473.925, 125.110], ["M9", 473.925, 127.110], ["M9", 473.925, 129.110], ["M9", 473.925, 131.110], ["M9", 473.925, 133.110], ["M9", 473.925, 135.110], ["M9", 473.925, 137.110], ["M9", 473.925, 139.110], ["M9", 473.925, 141.110], ["M9", 473.925, 143.110], ["M9", 467.675, 123.110], ["M9", 467.675, 125.110], ["M9", 467.675, 127.110], ["M9", 467.675, 129.110], ["M9", 467.675, 131.110], ["M9", 467.675, 133.110], ["M9", 467.675, 135.110], ["M9", 467.675, 137.110], ["M9", 467.675, 139.110], ["M9", 467.675, 141.110], ["M9", 467.675, 143.110], ["M9", 461.425, 123.110], ["M9", 461.425, 125.110], ["M9", 461.425, 127.110], ["M9", 461.425, 129.110], ["M9", 461.425, 131.110], ["M9", 461.425, 133.110], ["M9", 461.425, 135.110], ["M9", 461.425, 137.110], ["M9", 461.425, 139.110], ["M9", 461.425, 141.110], ["M9", 461.425, 143.110], ["M9", 23.925, 173.110], ["M9", 23.925, 175.110], ["M9", 23.925, 177.110], ["M9", 23.925, 179.110], ["M9", 23.925, 181.110], ["M9", 23.925, 183.110], ["M9", 23.925, 185.110], ["M9", 23.925, 187.110], ["M9", 23.925, 189.110], ["M9", 23.925, 191.110], ["M9", 23.925, 193.110], ["M9", 17.675, 173.110], ["M9", 17.675, 175.110], ["M9", 17.675, 177.110], ["M9", 17.675, 179.110], ["M9", 17.675, 181.110], ["M9", 17.675, 183.110], ["M9", 17.675, 185.110], ["M9", 17.675, 187.110], ["M9", 17.675, 189.110], ["M9", 17.675, 191.110], ["M9", 17.675, 193.110], ["M9", 11.425, 173.110], ["M9", 11.425, 175.110], ["M9", 11.425, 177.110], ["M9", 11.425, 179.110], ["M9", 11.425, 181.110], ["M9", 11.425, 183.110], ["M9", 11.425, 185.110], ["M9", 11.425, 187.110], ["M9", 11.425, 189.110], ["M9", 11.425, 191.110], ["M9", 11.425, 193.110], ["M9", 123.925, 173.110], ["M9", 123.925, 175.110], ["M9", 123.925, 177.110], ["M9", 123.925, 179.110], ["M9", 123.925, 181.110], ["M9", 123.925, 183.110], ["M9", 123.925, 185.110], ["M9", 123.925, 187.110], ["M9", 123.925, 189.110], ["M9", 123.925, 191.110], ["M9", 123.925, 193.110], ["M9", 117.675, 173.110], ["M9", 117.675, 175.110], ["M9", 117.675, 177.110], ["M9", 117.675, 179.110], ["M9", 117.675, 181.110], ["M9", 117.675, 183.110], ["M9", 117.675, 185.110], ["M9", 117.675, 187.110], ["M9", 117.675, 189.110], ["M9", 117.675, 191.110], ["M9", 117.675, 193.110], ["M9", 111.425, 173.110], ["M9", 111.425, 175.110], ["M9", 111.425, 177.110], ["M9", 111.425, 179.110], ["M9", 111.425, 181.110], ["M9", 111.425, 183.110], ["M9", 111.425, 185.110], ["M9", 111.425, 187.110], ["M9", 111.425, 189.110], ["M9", 111.425, 191.110], ["M9", 111.425, 193.110], ["M9", 223.925, 173.110], ["M9", 223.925, 175.110], ["M9", 223.925, 177.110], ["M9", 223.925, 179.110], ["M9", 223.925, 181.110], ["M9", 223.925, 183.110], ["M9", 223.925, 185.110], ["M9", 223.925, 187.110], ["M9", 223.925, 189.110], ["M9", 223.925, 191.110], ["M9", 223.925, 193.110], ["M9", 217.675, 173.110], ["M9", 217.675, 175.110], ["M9", 217.675, 177.110], ["M9", 217.675, 179.110], ["M9", 217.675, 181.110], ["M9", 217.675, 183.110], ["M9", 217.675, 185.110], ["M9", 217.675, 187.110], ["M9", 217.675, 189.110], ["M9", 217.675, 191.110], ["M9", 217.675, 193.110], ["M9", 211.425, 173.110], ["M9", 211.425, 175.110], ["M9", 211.425, 177.110], ["M9", 211.425, 179.110], ["M9", 211.425, 181.110], ["M9", 211.425, 183.110], ["M9", 211.425, 185.110], ["M9", 211.425, 187.110], ["M9", 211.425, 189.110], ["M9", 211.425, 191.110], ["M9", 211.425, 193.110], ["M9", 323.925, 173.110], ["M9", 323.925, 175.110], ["M9", 323.925, 177.110], ["M9", 323.925, 179.110], ["M9", 323.925, 181.110], ["M9", 323.925, 183.110], ["M9", 323.925, 185.110], ["M9", 323.925, 187.110], ["M9", 323.925, 189.110], ["M9", 323.925, 191.110], ["M9", 323.925, 193.110], ["M9", 317.675, 173.110], ["M9", 317.675, 175.110], ["M9", 317.675, 177.110], ["M9", 317.675, 179.110], ["M9", 317.675, 181.110], ["M9", 317.675, 183.110], ["M9", 317.675, 185.110], ["M9", 317.675, 187.110], ["M9", 317.675, 189.110], ["M9", 317.675, 191.110], ["M9", 317.675, 193.110], ["M9", 311.425, 173.110], ["M9", 311.425, 175.110], ["M9", 311.425, 177.110], ["M9", 311.425, 179.110], ["M9", 311.425, 181.110], ["M9", 311.425, 183.110], ["M9", 311.425, 185.110], ["M9", 311.425, 187.110], ["M9", 311.425, 189.110], ["M9", 311.425, 191.110], ["M9", 311.425, 193.110], ["M9", 423.925, 173.110], ["M9", 423.925, 175.110], ["M9", 423.925, 177.110], ["M9", 423.925, 179.110], ["M9", 423.925, 181.110], ["M9", 423.925, 183.110], ["M9", 423.925, 185.110], ["M9", 423.925, 187.110], ["M9", 423.925, 189.110], ["M9", 423.925, 191.110], ["M9", 423.925, 193.110], ["M9", 417.675, 173.110], ["M9", 417.675, 175.110], ["M9", 417.675, 177.110], ["M9", 417.675, 179.110], ["M9", 417.675, 181.110], ["M9", 417.675, 183.110], ["M9", 417.675, 185.110], ["M9", 417.675, 187.110], ["M9", 417.675, 189.110], ["M9", 417.675, 191.110], ["M9", 417.675, 193.110], ["M9", 411.425, 173.110], ["M9", 411.425, 175.110], ["M9", 411.425, 177.110], ["M9", 411.425, 179.110], ["M9", 411.425, 181.110], ["M9", 411.425, 183.110], ["M9", 411.425, 185.110], ["M9", 411.425, 187.110], ["M9", 411.425, 189.110], ["M9", 411.425, 191.110], ["M9", 411.425, 193.110], ["M9", 523.925, 173.110], ["M9", 523.925, 175.110], ["M9", 523.925, 177.110], ["M9", 523.925, 179.110], ["M9", 523.925, 181.110], ["M9", 523.925, 183.110], ["M9", 523.925, 185.110], ["M9", 523.925, 187.110], ["M9", 523.925, 189.110], ["M9", 523.925, 191.110], ["M9", 523.925, 193.110], ["M9", 517.675, 173.110], ["M9", 517.675, 175.110], ["M9", 517.675, 177.110], ["M9", 517.675, 179.110], ["M9", 517.675, 181.110], ["M9", 517.675, 183.110], ["M9", 517.675, 185.110], ["M9", 517.675, 187.110], ["M9", 517.675, 189.110], ["M9", 517.675, 191.110], ["M9", 517.675, 193.110], ["M9", 511.425, 173.110], ["M9", 511.425, 175.110], ["M9", 511.425, 177.110], ["M9", 511.425, 179.110], ["M9", 511.425, 181.110], ["M9", 511.425, 183.110], ["M9", 511.425, 185.110], ["M9", 511.425, 187.110], ["M9", 511.425, 189.110], ["M9", 511.425, 191.110], ["M9", 511.425, 193.110], ["M9", 73.925, 223.110], ["M9", 73.925, 225.110], ["M9", 73.925, 227.110], ["M9", 73.925, 229.110], ["M9", 73.925, 231.110], ["M9", 73.925, 233.110], ["M9", 73.925, 235.110], ["M9", 73.925, 237.110], ["M9", 73.925, 239.110], ["M9", 73.925, 241.110], ["M9", 73.925, 243.110], ["M9", 67.675, 223.110], ["M9", 67.675, 225.110], ["M9", 67.675, 227.110], ["M9", 67.675, 229.110], ["M9", 67.675, 231.110], ["M9", 67.675, 233.110], ["M9", 67.675, 235.110], ["M9", 67.675, 237.110], ["M9", 67.675, 239.110], ["M9", 67.675, 241.110], ["M9", 67.675, 243.110], ["M9", 61.425, 223.110], ["M9", 61.425, 225.110], ["M9", 61.425, 227.110], ["M9", 61.425, 229.110], ["M9", 61.425, 231.110], ["M9", 61.425, 233.110], ["M9", 61.425, 235.110], ["M9", 61.425, 237.110], ["M9", 61.425, 239.110], ["M9", 61.425, 241.110], ["M9", 61.425, 243.110], ["M9", 173.925, 223.110], ["M9", 173.925, 225.110], ["M9", 173.925, 227.110], ["M9", 173.925, 229.110], ["M9", 173.925, 231.110], ["M9", 173.925, 233.110], ["M9", 173.925, 235.110], ["M9", 173.925, 237.110], ["M9", 173.925, 239.110], ["M9", 173.925, 241.110], ["M9", 173.925, 243.110], ["M9", 167.675, 223.110], ["M9", 167.675, 225.110], ["M9", 167.675, 227.110], ["M9", 167.675, 229.110], ["M9", 167.675, 231.110], ["M9", 167.675, 233.110], ["M9", 167.675, 235.110], ["M9", 167.675, 237.110], ["M9", 167.675, 239.110], ["M9", 167.675, 241.110], ["M9", 167.675, 243.110], ["M9", 161.425, 223.110], ["M9", 161.425, 225.110], ["M9", 161.425, 227.110], ["M9", 161.425, 229.110], ["M9", 161.425, 231.110], ["M9", 161.425, 233.110], ["M9", 161.425, 235.110], ["M9", 161.425, 237.110], ["M9", 161.425, 239.110], ["M9", 161.425, 241.110], ["M9", 161.425, 243.110], ["M9", 273.925, 223.110], ["M9", 273.925, 225.110], ["M9", 273.925, 227.110], ["M9", 273.925, 229.110], ["M9", 273.925, 231.110], ["M9", 273.925, 233.110], ["M9", 273.925, 235.110], ["M9", 273.925, 237.110], ["M9", 273.925, 239.110], ["M9", 273.925, 241.110], ["M9", 273.925, 243.110], ["M9", 267.675, 223.110], ["M9", 267.675, 225.110], ["M9", 267.675, 227.110], ["M9", 267.675, 229.110], ["M9", 267.675, 231.110], ["M9", 267.675, 233.110], ["M9", 267.675, 235.110], ["M9", 267.675, 237.110], ["M9", 267.675, 239.110], ["M9", 267.675, 241.110], ["M9", 267.675, 243.110], ["M9", 261.425, 223.110], ["M9", 261.425, 225.110], ["M9", 261.425, 227.110], ["M9", 261.425, 229.110], ["M9", 261.425, 231.110], ["M9", 261.425, 233.110], ["M9", 261.425, 235.110], ["M9", 261.425, 237.110], ["M9", 261.425, 239.110], ["M9", 261.425, 241.110], ["M9", 261.425, 243.110], ["M9", 373.925, 223.110], ["M9", 373.925, 225.110], ["M9", 373.925, 227.110], ["M9", 373.925, 229.110], ["M9", 373.925, 231.110], ["M9", 373.925, 233.110], ["M9", 373.925, 235.110], ["M9", 373.925, 237.110], ["M9", 373.925, 239.110], ["M9", 373.925, 241.110], ["M9", 373.925, 243.110], ["M9", 367.675, 223.110], ["M9", 367.675, 225.110], ["M9", 367.675, 227.110], ["M9", 367.675, 229.110], ["M9", 367.675, 231.110], ["M9", 367.675, 233.110], ["M9", 367.675, 235.110], ["M9", 367.675, 237.110], ["M9", 367.675, 239.110], ["M9", 367.675, 241.110], ["M9", 367.675, 243.110], ["M9", 361.425, 223.110], ["M9", 361.425, 225.110], ["M9", 361.425, 227.110], ["M9", 361.425, 229.110], ["M9", 361.425, 231.110], ["M9", 361.425, 233.110], ["M9", 361.425, 235.110], ["M9", 361.425, 237.110], ["M9", 361.425, 239.110], ["M9", 361.425, 241.110], ["M9", 361.425, 243.110], ["M9", 473.925, 223.110], ["M9", 473.925, 225.110], ["M9", 473.925, 227.110], ["M9", 473.925, 229.110], ["M9", 473.925, 231.110], ["M9", 473.925, 233.110], ["M9", 473.925, 235.110], ["M9", 473.925, 237.110], ["M9", 473.925, 239.110], ["M9", 473.925, 241.110], ["M9", 473.925, 243.110], ["M9", 467.675, 223.110], ["M9", 467.675, 225.110], ["M9", 467.675, 227.110], ["M9", 467.675, 229.110], ["M9", 467.675, 231.110], ["M9", 467.675, 233.110], ["M9", 467.675, 235.110], ["M9", 467.675, 237.110], ["M9", 467.675, 239.110], ["M9", 467.675, 241.110], ["M9", 467.675, 243.110], ["M9", 461.425, 223.110], ["M9", 461.425, 225.110], ["M9", 461.425, 227.110], ["M9", 461.425, 229.110], ["M9", 461.425, 231.110], ["M9", 461.425, 233.110], ["M9", 461.425, 235.110], ["M9", 461.425, 237.110], ["M9", 461.425, 239.110], ["M9", 461.425, 241.110], ["M9", 461.425, 243.110]]
