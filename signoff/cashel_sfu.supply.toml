# Bump feed points for static IR drop, generated from the floorplan by flow/top/supply_points.tcl
[power]
sources.VDD = [["M9", 34.186, 11.150], ["M9", 34.186, 13.150], ["M9", 34.186, 15.150], ["M9", 34.186, 17.150], ["M9", 34.186, 19.150], ["M9", 34.186, 21.150], ["M9", 34.186, 23.150], ["M9", 34.186, 25.150], ["M9", 34.186, 61.150], ["M9", 34.186, 63.150], ["M9", 34.186, 65.150], ["M9", 34.186, 67.150], ["M9", 34.186, 69.150], ["M9", 34.186, 71.150], ["M9", 34.186, 73.150], ["M9", 34.186, 75.150], ["M9", 34.186, 111.150], ["M9", 34.186, 113.150], ["M9", 34.186, 115.150], ["M9", 34.186, 117.150], ["M9", 34.186, 119.150], ["M9", 34.186, 121.150], ["M9", 34.186, 123.150], ["M9", 34.186, 125.150], ["M9", 34.186, 161.150], ["M9", 34.186, 163.150], ["M9", 34.186, 165.150], ["M9", 34.186, 167.150], ["M9", 34.186, 169.150], ["M9", 34.186, 171.150], ["M9", 34.186, 173.150], ["M9", 34.186, 175.150], ["M9", 42.186, 11.150], ["M9", 42.186, 13.150], ["M9", 42.186, 15.150], ["M9", 42.186, 17.150], ["M9", 42.186, 19.150], ["M9", 42.186, 21.150], ["M9", 42.186, 23.150], ["M9", 42.186, 25.150], ["M9", 42.186, 61.150], ["M9", 42.186, 63.150], ["M9", 42.186, 65.150], ["M9", 42.186, 67.150], ["M9", 42.186, 69.150], ["M9", 42.186, 71.150], ["M9", 42.186, 73.150], ["M9", 42.186, 75.150], ["M9", 42.186, 111.150], ["M9", 42.186, 113.150], ["M9", 42.186, 115.150], ["M9", 42.186, 117.150], ["M9", 42.186, 119.150], ["M9", 42.186, 121.150], ["M9", 42.186, 123.150], ["M9", 42.186, 125.150], ["M9", 42.186, 161.150], ["M9", 42.186, 163.150], ["M9", 42.186, 165.150], ["M9", 42.186, 167.150], ["M9", 42.186, 169.150], ["M9", 42.186, 171.150], ["M9", 42.186, 173.150], ["M9", 42.186, 175.150], ["M9", 84.186, 11.150], ["M9", 84.186, 13.150], ["M9", 84.186, 15.150], ["M9", 84.186, 17.150], ["M9", 84.186, 19.150], ["M9", 84.186, 21.150], ["M9", 84.186, 23.150], ["M9", 84.186, 25.150], ["M9", 84.186, 61.150], ["M9", 84.186, 63.150], ["M9", 84.186, 65.150], ["M9", 84.186, 67.150], ["M9", 84.186, 69.150], ["M9", 84.186, 71.150], ["M9", 84.186, 73.150], ["M9", 84.186, 75.150], ["M9", 84.186, 111.150], ["M9", 84.186, 113.150], ["M9", 84.186, 115.150], ["M9", 84.186, 117.150], ["M9", 84.186, 119.150], ["M9", 84.186, 121.150], ["M9", 84.186, 123.150], ["M9", 84.186, 125.150], ["M9", 84.186, 161.150], ["M9", 84.186, 163.150], ["M9", 84.186, 165.150], ["M9", 84.186, 167.150], ["M9", 84.186, 169.150], ["M9", 84.186, 171.150], ["M9", 84.186, 173.150], ["M9", 84.186, 175.150], ["M9", 92.186, 11.150], ["M9", 92.186, 13.150], ["M9", 92.186, 15.150], ["M9", 92.186, 17.150], ["M9", 92.186, 19.150], ["M9", 92.186, 21.150], ["M9", 92.186, 23.150], ["M9", 92.186, 25.150], ["M9", 92.186, 61.150], ["M9", 92.186, 63.150], ["M9", 92.186, 65.150], ["M9", 92.186, 67.150], ["M9", 92.186, 69.150], ["M9", 92.186, 71.150], ["M9", 92.186, 73.150], ["M9", 92.186, 75.150], ["M9", 92.186, 111.150], ["M9", 92.186, 113.150], ["M9", 92.186, 115.150], ["M9", 92.186, 117.150], ["M9", 92.186, 119.150], ["M9", 92.186, 121.150], ["M9", 92.186, 123.150], ["M9", 92.186, 125.150], ["M9", 92.186, 161.150], ["M9", 92.186, 163.150], ["M9", 92.186, 165.150], ["M9", 92.186, 167.150], ["M9", 92.186, 169.150], ["M9", 92.186, 171.150], ["M9", 92.186, 173.150], ["M9", 92.186, 175.150], ["M9", 134.186, 11.150], ["M9", 134.186, 13.150], ["M9", 134.186, 15.150], ["M9", 134.186, 17.150], ["M9", 134.186, 19.150], ["M9", 134.186, 21.150], ["M9", 134.186, 23.150], ["M9", 134.186, 25.150], ["M9", 134.186, 61.150], ["M9", 134.186, 63.150], ["M9", 134.186, 65.150], ["M9", 134.186, 67.150], ["M9", 134.186, 69.150], ["M9", 134.186, 71.150], ["M9", 134.186, 73.150], ["M9", 134.186, 75.150], ["M9", 134.186, 111.150], ["M9", 134.186, 113.150], ["M9", 134.186, 115.150], ["M9", 134.186, 117.150], ["M9", 134.186, 119.150], ["M9", 134.186, 121.150], ["M9", 134.186, 123.150], ["M9", 134.186, 125.150], ["M9", 134.186, 161.150], ["M9", 134.186, 163.150], ["M9", 134.186, 165.150], ["M9", 134.186, 167.150], ["M9", 134.186, 169.150], ["M9", 134.186, 171.150], ["M9", 134.186, 173.150], ["M9", 134.186, 175.150], ["M9", 142.186, 11.150], ["M9", 142.186, 13.150], ["M9", 142.186, 15.150], ["M9", 142.186, 17.150], ["M9", 142.186, 19.150], ["M9", 142.186, 21.150], ["M9", 142.186, 23.150], ["M9", 142.186, 25.150], ["M9", 142.186, 61.150], ["M9", 142.186, 63.150], ["M9", 142.186, 65.150], ["M9", 142.186, 67.150], ["M9", 142.186, 69.150], ["M9", 142.186, 71.150], ["M9", 142.186, 73.150], ["M9", 142.186, 75.150], ["M9", 142.186, 111.150], ["M9", 142.186, 113.150], ["M9", 142.186, 115.150], ["M9", 142.186, 117.150], ["M9", 142.186, 119.150], ["M9", 142.186, 121.150], ["M9", 142.186, 123.150], ["M9", 142.186, 125.150], ["M9", 142.186, 161.150], ["M9", 142.186, 163.150], ["M9", 142.186, 165.150], ["M9", 142.186, 167.150], ["M9", 142.186, 169.150], ["M9", 142.186, 171.150], ["M9", 142.186, 173.150], ["M9", 142.186, 175.150], ["M9", 184.186, 11.150], ["M9", 184.186, 13.150], ["M9", 184.186, 15.150], ["M9", 184.186, 17.150], ["M9", 184.186, 19.150], ["M9", 184.186, 21.150], ["M9", 184.186, 23.150], ["M9", 184.186, 25.150], ["M9", 184.186, 61.150], ["M9", 184.186, 63.150], ["M9", 184.186, 65.150], ["M9", 184.186, 67.150], ["M9", 184.186, 69.150], ["M9", 184.186, 71.150], ["M9", 184.186, 73.150], ["M9", 184.186, 75.150], ["M9", 184.186, 111.150], ["M9", 184.186, 113.150], ["M9", 184.186, 115.150], ["M9", 184.186, 117.150], ["M9", 184.186, 119.150], ["M9", 184.186, 121.150], ["M9", 184.186, 123.150], ["M9", 184.186, 125.150], ["M9", 184.186, 161.150], ["M9", 184.186, 163.150], ["M9", 184.186, 165.150], ["M9", 184.186, 167.150], ["M9", 184.186, 169.150], ["M9", 184.186, 171.150], ["M9", 184.186, 173.150], ["M9", 184.186, 175.150], ["M9", 192.186, 11.150], ["M9", 192.186, 13.150], ["M9", 192.186, 15.150], ["M9", 192.186, 17.150], ["M9", 192.186, 19.150], ["M9", 192.186, 21.150], ["M9", 192.186, 23.150], ["M9", 192.186, 25.150], ["M9", 192.186, 61.150], ["M9", 192.186, 63.150], ["M9", 192.186, 65.150], ["M9", 192.186, 67.150], ["M9", 192.186, 69.150], ["M9", 192.186, 71.150], ["M9", 192.186, 73.150], ["M9", 192.186, 75.150], ["M9", 192.186, 111.150], ["M9", 192.186, 113.150], ["M9", 192.186, 115.150], ["M9", 192.186, 117.150], ["M9", 192.186, 119.150], ["M9", 192.186, 121.150], ["M9", 192.186, 123.150], ["M9", 192.186, 125.150], ["M9", 192.186, 161.150], ["M9", 192.186, 163.150], ["M9", 192.186, 165.150], ["M9", 192.186, 167.150], ["M9", 192.186, 169.150], ["M9", 192.186, 171.150], ["M9", 192.186, 173.150], ["M9", 192.186, 175.150], ["M9", 234.186, 11.150], ["M9", 234.186, 13.150], ["M9", 234.186, 15.150], ["M9", 234.186, 17.150], ["M9", 234.186, 19.150], ["M9", 234.186, 21.150], ["M9", 234.186, 23.150], ["M9", 234.186, 25.150], ["M9", 234.186, 61.150], ["M9", 234.186, 63.150], ["M9", 234.186, 65.150], ["M9", 234.186, 67.150], ["M9", 234.186, 69.150], ["M9", 234.186, 71.150], ["M9", 234.186, 73.150], ["M9", 234.186, 75.150], ["M9", 234.186, 111.150], ["M9", 234.186, 113.150], ["M9", 234.186, 115.150], ["M9", 234.186, 117.150], ["M9", 234.186, 119.150], ["M9", 234.186, 121.150], ["M9", 234.186, 123.150], ["M9", 234.186, 125.150], ["M9", 234.186, 161.150], ["M9", 234.186, 163.150], ["M9", 234.186, 165.150], ["M9", 234.186, 167.150], ["M9", 234.186, 169.150], ["M9", 234.186, 171.150], ["M9", 234.186, 173.150], ["M9", 234.186, 175.150], ["M9", 242.186, 11.150], ["M9", 242.186, 13.150], ["M9", 242.186, 15.150], ["M9", 242.186, 17.150], ["M9", 242.186, 19.150], ["M9", 242.186, 21.150], ["M9", 242.186, 23.150], ["M9", 242.186, 25.150], ["M9", 242.186, 61.150], ["M9", 242.186, 63.150], ["M9", 242.186, 65.150], ["M9", 242.186, 67.150], ["M9", 242.186, 69.150], ["M9", 242.186, 71.150], ["M9", 242.186, 73.150], ["M9", 242.186, 75.150], ["M9", 242.186, 111.150], ["M9", 242.186, 113.150], ["M9", 242.186, 115.150], ["M9", 242.186, 117.150], ["M9", 242.186, 119.150], ["M9", 242.186, 121.150], ["M9", 242.186, 123.150], ["M9", 242.186, 125.150], ["M9", 242.186, 161.150], ["M9", 242.186, 163.150], ["M9", 242.186, 165.150], ["M9", 242.186, 167.150], ["M9", 242.186, 169.150], ["M9", 242.186, 171.150], ["M9", 242.186, 173.150], ["M9", 242.186, 175.150]]
sources.VSS = [["M9", 9.186, 11.150], ["M9", 9.186, 13.150], ["M9", 9.186, 15.150], ["M9", 9.186, 17.150], ["M9", 9.186, 19.150], ["M9", 9.186, 21.150], ["M9", 9.186, 23.150], ["M9", 9.186, 25.150], ["M9", 9.186, 61.150], ["M9", 9.186, 63.150], ["M9", 9.186, 65.150], ["M9", 9.186, 67.150], ["M9", 9.186, 69.150], ["M9", 9.186, 71.150], ["M9", 9.186, 73.150], ["M9", 9.186, 75.150], ["M9", 9.186, 111.150], ["M9", 9.186, 113.150], ["M9", 9.186, 115.150], ["M9", 9.186, 117.150], ["M9", 9.186, 119.150], ["M9", 9.186, 121.150], ["M9", 9.186, 123.150], ["M9", 9.186, 125.150], ["M9", 9.186, 161.150], ["M9", 9.186, 163.150], ["M9", 9.186, 165.150], ["M9", 9.186, 167.150], ["M9", 9.186, 169.150], ["M9", 9.186, 171.150], ["M9", 9.186, 173.150], ["M9", 9.186, 175.150], ["M9", 17.186, 11.150], ["M9", 17.186, 13.150], ["M9", 17.186, 15.150], ["M9", 17.186, 17.150], ["M9", 17.186, 19.150], ["M9", 17.186, 21.150], ["M9", 17.186, 23.150], ["M9", 17.186, 25.150], ["M9", 17.186, 61.150], ["M9", 17.186, 63.150], ["M9", 17.186, 65.150], ["M9", 17.186, 67.150], ["M9", 17.186, 69.150], ["M9", 17.186, 71.150], ["M9", 17.186, 73.150], ["M9", 17.186, 75.150], ["M9", 17.186, 111.150], ["M9", 17.186, 113.150], ["M9", 17.186, 115.150], ["M9", 17.186, 117.150], ["M9", 17.186, 119.150], ["M9", 17.186, 121.150], ["M9", 17.186, 123.150], ["M9", 17.186, 125.150], ["M9", 17.186, 161.150], ["M9", 17.186, 163.150], ["M9", 17.186, 165.150], ["M9", 17.186, 167.150], ["M9", 17.186, 169.150], ["M9", 17.186, 171.150], ["M9", 17.186, 173.150], ["M9", 17.186, 175.150], ["M9", 59.186, 11.150], ["M9", 59.186, 13.150], ["M9", 59.186, 15.150], ["M9", 59.186, 17.150], ["M9", 59.186, 19.150], ["M9", 59.186, 21.150], ["M9", 59.186, 23.150], ["M9", 59.186, 25.150], ["M9", 59.186, 61.150], ["M9", 59.186, 63.150], ["M9", 59.186, 65.150], ["M9", 59.186, 67.150], ["M9", 59.186, 69.150], ["M9", 59.186, 71.150], ["M9", 59.186, 73.150], ["M9", 59.186, 75.150], ["M9", 59.186, 111.150], ["M9", 59.186, 113.150], ["M9", 59.186, 115.150], ["M9", 59.186, 117.150], ["M9", 59.186, 119.150], ["M9", 59.186, 121.150], ["M9", 59.186, 123.150], ["M9", 59.186, 125.150], ["M9", 59.186, 161.150], ["M9", 59.186, 163.150], ["M9", 59.186, 165.150], ["M9", 59.186, 167.150], ["M9", 59.186, 169.150], ["M9", 59.186, 171.150], ["M9", 59.186, 173.150], ["M9", 59.186, 175.150], ["M9", 67.186, 11.150], ["M9", 67.186, 13.150], ["M9", 67.186, 15.150], ["M9", 67.186, 17.150], ["M9", 67.186, 19.150], ["M9", 67.186, 21.150], ["M9", 67.186, 23.150], ["M9", 67.186, 25.150], ["M9", 67.186, 61.150], ["M9", 67.186, 63.150], ["M9", 67.186, 65.150], ["M9", 67.186, 67.150], ["M9", 67.186, 69.150], ["M9", 67.186, 71.150], ["M9", 67.186, 73.150], ["M9", 67.186, 75.150], ["M9", 67.186, 111.150], ["M9", 67.186, 113.150], ["M9", 67.186, 115.150], ["M9", 67.186, 117.150], ["M9", 67.186, 119.150], ["M9", 67.186, 121.150], ["M9", 67.186, 123.150], ["M9", 67.186, 125.150], ["M9", 67.186, 161.150], ["M9", 67.186, 163.150], ["M9", 67.186, 165.150], ["M9", 67.186, 167.150], ["M9", 67.186, 169.150], ["M9", 67.186, 171.150], ["M9", 67.186, 173.150], ["M9", 67.186, 175.150], ["M9", 109.186, 11.150], ["M9", 109.186, 13.150], ["M9", 109.186, 15.150], ["M9", 109.186, 17.150], ["M9", 109.186, 19.150], ["M9", 109.186, 21.150], ["M9", 109.186, 23.150], ["M9", 109.186, 25.150], ["M9", 109.186, 61.150], ["M9", 109.186, 63.150], ["M9", 109.186, 65.150], ["M9", 109.186, 67.150], ["M9", 109.186, 69.150], ["M9", 109.186, 71.150], ["M9", 109.186, 73.150], ["M9", 109.186, 75.150], ["M9", 109.186, 111.150], ["M9", 109.186, 113.150], ["M9", 109.186, 115.150], ["M9", 109.186, 117.150], ["M9", 109.186, 119.150], ["M9", 109.186, 121.150], ["M9", 109.186, 123.150], ["M9", 109.186, 125.150], ["M9", 109.186, 161.150], ["M9", 109.186, 163.150], ["M9", 109.186, 165.150], ["M9", 109.186, 167.150], ["M9", 109.186, 169.150], ["M9", 109.186, 171.150], ["M9", 109.186, 173.150], ["M9", 109.186, 175.150], ["M9", 117.186, 11.150], ["M9", 117.186, 13.150], ["M9", 117.186, 15.150], ["M9", 117.186, 17.150], ["M9", 117.186, 19.150], ["M9", 117.186, 21.150], ["M9", 117.186, 23.150], ["M9", 117.186, 25.150], ["M9", 117.186, 61.150], ["M9", 117.186, 63.150], ["M9", 117.186, 65.150], ["M9", 117.186, 67.150], ["M9", 117.186, 69.150], ["M9", 117.186, 71.150], ["M9", 117.186, 73.150], ["M9", 117.186, 75.150], ["M9", 117.186, 111.150], ["M9", 117.186, 113.150], ["M9", 117.186, 115.150], ["M9", 117.186, 117.150], ["M9", 117.186, 119.150], ["M9", 117.186, 121.150], ["M9", 117.186, 123.150], ["M9", 117.186, 125.150], ["M9", 117.186, 161.150], ["M9", 117.186, 163.150], ["M9", 117.186, 165.150], ["M9", 117.186, 167.150], ["M9", 117.186, 169.150], ["M9", 117.186, 171.150], ["M9", 117.186, 173.150], ["M9", 117.186, 175.150], ["M9", 159.186, 11.150], ["M9", 159.186, 13.150], ["M9", 159.186, 15.150], ["M9", 159.186, 17.150], ["M9", 159.186, 19.150], ["M9", 159.186, 21.150], ["M9", 159.186, 23.150], ["M9", 159.186, 25.150], ["M9", 159.186, 61.150], ["M9", 159.186, 63.150], ["M9", 159.186, 65.150], ["M9", 159.186, 67.150], ["M9", 159.186, 69.150], ["M9", 159.186, 71.150], ["M9", 159.186, 73.150], ["M9", 159.186, 75.150], ["M9", 159.186, 111.150], ["M9", 159.186, 113.150], ["M9", 159.186, 115.150], ["M9", 159.186, 117.150], ["M9", 159.186, 119.150], ["M9", 159.186, 121.150], ["M9", 159.186, 123.150], ["M9", 159.186, 125.150], ["M9", 159.186, 161.150], ["M9", 159.186, 163.150], ["M9", 159.186, 165.150], ["M9", 159.186, 167.150], ["M9", 159.186, 169.150], ["M9", 159.186, 171.150], ["M9", 159.186, 173.150], ["M9", 159.186, 175.150], ["M9", 167.186, 11.150], ["M9", 167.186, 13.150], ["M9", 167.186, 15.150], ["M9", 167.186, 17.150], ["M9", 167.186, 19.150], ["M9", 167.186, 21.150], ["M9", 167.186, 23.150], ["M9", 167.186, 25.150], ["M9", 167.186, 61.150], ["M9", 167.186, 63.150], ["M9", 167.186, 65.150], ["M9", 167.186, 67.150], ["M9", 167.186, 69.150], ["M9", 167.186, 71.150], ["M9", 167.186, 73.150], ["M9", 167.186, 75.150], ["M9", 167.186, 111.150], ["M9", 167.186, 113.150], ["M9", 167.186, 115.150], ["M9", 167.186, 117.150], ["M9", 167.186, 119.150], ["M9", 167.186, 121.150], ["M9", 167.186, 123.150], ["M9", 167.186, 125.150], ["M9", 167.186, 161.150], ["M9", 167.186, 163.150], ["M9", 167.186, 165.150], ["M9", 167.186, 167.150], ["M9", 167.186, 169.150], ["M9", 167.186, 171.150], ["M9", 167.186, 173.150], ["M9", 167.186, 175.150], ["M9", 209.186, 11.150], ["M9", 209.186, 13.150], ["M9", 209.186, 15.150], ["M9", 209.186, 17.150], ["M9", 209.186, 19.150], ["M9", 209.186, 21.150], ["M9", 209.186, 23.150], ["M9", 209.186, 25.150], ["M9", 209.186, 61.150], ["M9", 209.186, 63.150], ["M9", 209.186, 65.150], ["M9", 209.186, 67.150], ["M9", 209.186, 69.150], ["M9", 209.186, 71.150], ["M9", 209.186, 73.150], ["M9", 209.186, 75.150], ["M9", 209.186, 111.150], ["M9", 209.186, 113.150], ["M9", 209.186, 115.150], ["M9", 209.186, 117.150], ["M9", 209.186, 119.150], ["M9", 209.186, 121.150], ["M9", 209.186, 123.150], ["M9", 209.186, 125.150], ["M9", 209.186, 161.150], ["M9", 209.186, 163.150], ["M9", 209.186, 165.150], ["M9", 209.186, 167.150], ["M9", 209.186, 169.150], ["M9", 209.186, 171.150], ["M9", 209.186, 173.150], ["M9", 209.186, 175.150], ["M9", 217.186, 11.150], ["M9", 217.186, 13.150], ["M9", 217.186, 15.150], ["M9", 217.186, 17.150], ["M9", 217.186, 19.150], ["M9", 217.186, 21.150], ["M9", 217.186, 23.150], ["M9", 217.186, 25.150], ["M9", 217.186, 61.150], ["M9", 217.186, 63.150], ["M9", 217.186, 65.150], ["M9", 217.186, 67.150], ["M9", 217.186, 69.150], ["M9", 217.186, 71.150], ["M9", 217.186, 73.150], ["M9", 217.186, 75.150], ["M9", 217.186, 111.150], ["M9", 217.186, 113.150], ["M9", 217.186, 115.150], ["M9", 217.186, 117.150], ["M9", 217.186, 119.150], ["M9", 217.186, 121.150], ["M9", 217.186, 123.150], ["M9", 217.186, 125.150], ["M9", 217.186, 161.150], ["M9", 217.186, 163.150], ["M9", 217.186, 165.150], ["M9", 217.186, 167.150], ["M9", 217.186, 169.150], ["M9", 217.186, 171.150], ["M9", 217.186, 173.150], ["M9", 217.186, 175.150], ["M9", 259.186, 11.150], ["M9", 259.186, 13.150], ["M9", 259.186, 15.150], ["M9", 259.186, 17.150], ["M9", 259.186, 19.150], ["M9", 259.186, 21.150], ["M9", 259.186, 23.150], ["M9", 259.186, 25.150], ["M9", 259.186, 61.150], ["M9", 259.186, 63.150], ["M9", 259.186, 65.150], ["M9", 259.186, 67.150], ["M9", 259.186, 69.150], ["M9", 259.186, 71.150], ["M9", 259.186, 73.150], ["M9", 259.186, 75.150], ["M9", 259.186, 111.150], ["M9", 259.186, 113.150], ["M9", 259.186, 115.150], ["M9", 259.186, 117.150], ["M9", 259.186, 119.150], ["M9", 259.186, 121.150], ["M9", 259.186, 123.150], ["M9", 259.186, 125.150], ["M9", 259.186, 161.150], ["M9", 259.186, 163.150], ["M9", 259.186, 165.150], ["M9", 259.186, 167.150], ["M9", 259.186, 169.150], ["M9", 259.186, 171.150], ["M9", 259.186, 173.150], ["M9", 259.186, 175.150], ["M9", 267.186, 11.150], ["M9", 267.186, 13.150], ["M9", 267.186, 15.150], ["M9", 267.186, 17.150], ["M9", 267.186, 19.150], ["M9", 267.186, 21.150], ["M9", 267.186, 23.150], ["M9", 267.186, 25.150], ["M9", 267.186, 61.150], ["M9", 267.186, 63.150], ["M9", 267.186, 65.150], ["M9", 267.186, 67.150], ["M9", 267.186, 69.150], ["M9", 267.186, 71.150], ["M9", 267.186, 73.150], ["M9", 267.186, 75.150], ["M9", 267.186, 111.150], ["M9", 267.186, 113.150], ["M9", 267.186, 115.150], ["M9", 267.186, 117.150], ["M9", 267.186, 119.150], ["M9", 267.186, 121.150], ["M9", 267.186, 123.150], ["M9", 267.186, 125.150], ["M9", 267.186, 161.150], ["M9", 267.186, 163.150], ["M9", 267.186, 165.150], ["M9", 267.186, 167.150], ["M9", 267.186, 169.150], ["M9", 267.186, 171.150], ["M9", 267.186, 173.150], ["M9", 267.186, 175.150]]
