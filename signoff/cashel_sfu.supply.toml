# Bump feed points for static IR drop, generated from the floorplan by flow/top/supply_points.tcl
[power]
sources.VDD = [["M9", 34.213, 11.150], ["M9", 34.213, 13.150], ["M9", 34.213, 15.150], ["M9", 34.213, 17.150], ["M9", 34.213, 19.150], ["M9", 34.213, 21.150], ["M9", 34.213, 23.150], ["M9", 34.213, 25.150], ["M9", 34.213, 61.150], ["M9", 34.213, 63.150], ["M9", 34.213, 65.150], ["M9", 34.213, 67.150], ["M9", 34.213, 69.150], ["M9", 34.213, 71.150], ["M9", 34.213, 73.150], ["M9", 34.213, 75.150], ["M9", 34.213, 111.150], ["M9", 34.213, 113.150], ["M9", 34.213, 115.150], ["M9", 34.213, 117.150], ["M9", 34.213, 119.150], ["M9", 34.213, 121.150], ["M9", 34.213, 123.150], ["M9", 34.213, 125.150], ["M9", 34.213, 161.150], ["M9", 34.213, 163.150], ["M9", 34.213, 165.150], ["M9", 34.213, 167.150], ["M9", 34.213, 169.150], ["M9", 34.213, 171.150], ["M9", 34.213, 173.150], ["M9", 34.213, 175.150], ["M9", 42.213, 11.150], ["M9", 42.213, 13.150], ["M9", 42.213, 15.150], ["M9", 42.213, 17.150], ["M9", 42.213, 19.150], ["M9", 42.213, 21.150], ["M9", 42.213, 23.150], ["M9", 42.213, 25.150], ["M9", 42.213, 61.150], ["M9", 42.213, 63.150], ["M9", 42.213, 65.150], ["M9", 42.213, 67.150], ["M9", 42.213, 69.150], ["M9", 42.213, 71.150], ["M9", 42.213, 73.150], ["M9", 42.213, 75.150], ["M9", 42.213, 111.150], ["M9", 42.213, 113.150], ["M9", 42.213, 115.150], ["M9", 42.213, 117.150], ["M9", 42.213, 119.150], ["M9", 42.213, 121.150], ["M9", 42.213, 123.150], ["M9", 42.213, 125.150], ["M9", 42.213, 161.150], ["M9", 42.213, 163.150], ["M9", 42.213, 165.150], ["M9", 42.213, 167.150], ["M9", 42.213, 169.150], ["M9", 42.213, 171.150], ["M9", 42.213, 173.150], ["M9", 42.213, 175.150], ["M9", 84.213, 11.150], ["M9", 84.213, 13.150], ["M9", 84.213, 15.150], ["M9", 84.213, 17.150], ["M9", 84.213, 19.150], ["M9", 84.213, 21.150], ["M9", 84.213, 23.150], ["M9", 84.213, 25.150], ["M9", 84.213, 61.150], ["M9", 84.213, 63.150], ["M9", 84.213, 65.150], ["M9", 84.213, 67.150], ["M9", 84.213, 69.150], ["M9", 84.213, 71.150], ["M9", 84.213, 73.150], ["M9", 84.213, 75.150], ["M9", 84.213, 111.150], ["M9", 84.213, 113.150], ["M9", 84.213, 115.150], ["M9", 84.213, 117.150], ["M9", 84.213, 119.150], ["M9", 84.213, 121.150], ["M9", 84.213, 123.150], ["M9", 84.213, 125.150], ["M9", 84.213, 161.150], ["M9", 84.213, 163.150], ["M9", 84.213, 165.150], ["M9", 84.213, 167.150], ["M9", 84.213, 169.150], ["M9", 84.213, 171.150], ["M9", 84.213, 173.150], ["M9", 84.213, 175.150], ["M9", 92.213, 11.150], ["M9", 92.213, 13.150], ["M9", 92.213, 15.150], ["M9", 92.213, 17.150], ["M9", 92.213, 19.150], ["M9", 92.213, 21.150], ["M9", 92.213, 23.150], ["M9", 92.213, 25.150], ["M9", 92.213, 61.150], ["M9", 92.213, 63.150], ["M9", 92.213, 65.150], ["M9", 92.213, 67.150], ["M9", 92.213, 69.150], ["M9", 92.213, 71.150], ["M9", 92.213, 73.150], ["M9", 92.213, 75.150], ["M9", 92.213, 111.150], ["M9", 92.213, 113.150], ["M9", 92.213, 115.150], ["M9", 92.213, 117.150], ["M9", 92.213, 119.150], ["M9", 92.213, 121.150], ["M9", 92.213, 123.150], ["M9", 92.213, 125.150], ["M9", 92.213, 161.150], ["M9", 92.213, 163.150], ["M9", 92.213, 165.150], ["M9", 92.213, 167.150], ["M9", 92.213, 169.150], ["M9", 92.213, 171.150], ["M9", 92.213, 173.150], ["M9", 92.213, 175.150], ["M9", 134.213, 11.150], ["M9", 134.213, 13.150], ["M9", 134.213, 15.150], ["M9", 134.213, 17.150], ["M9", 134.213, 19.150], ["M9", 134.213, 21.150], ["M9", 134.213, 23.150], ["M9", 134.213, 25.150], ["M9", 134.213, 61.150], ["M9", 134.213, 63.150], ["M9", 134.213, 65.150], ["M9", 134.213, 67.150], ["M9", 134.213, 69.150], ["M9", 134.213, 71.150], ["M9", 134.213, 73.150], ["M9", 134.213, 75.150], ["M9", 134.213, 111.150], ["M9", 134.213, 113.150], ["M9", 134.213, 115.150], ["M9", 134.213, 117.150], ["M9", 134.213, 119.150], ["M9", 134.213, 121.150], ["M9", 134.213, 123.150], ["M9", 134.213, 125.150], ["M9", 134.213, 161.150], ["M9", 134.213, 163.150], ["M9", 134.213, 165.150], ["M9", 134.213, 167.150], ["M9", 134.213, 169.150], ["M9", 134.213, 171.150], ["M9", 134.213, 173.150], ["M9", 134.213, 175.150], ["M9", 142.213, 11.150], ["M9", 142.213, 13.150], ["M9", 142.213, 15.150], ["M9", 142.213, 17.150], ["M9", 142.213, 19.150], ["M9", 142.213, 21.150], ["M9", 142.213, 23.150], ["M9", 142.213, 25.150], ["M9", 142.213, 61.150], ["M9", 142.213, 63.150], ["M9", 142.213, 65.150], ["M9", 142.213, 67.150], ["M9", 142.213, 69.150], ["M9", 142.213, 71.150], ["M9", 142.213, 73.150], ["M9", 142.213, 75.150], ["M9", 142.213, 111.150], ["M9", 142.213, 113.150], ["M9", 142.213, 115.150], ["M9", 142.213, 117.150], ["M9", 142.213, 119.150], ["M9", 142.213, 121.150], ["M9", 142.213, 123.150], ["M9", 142.213, 125.150], ["M9", 142.213, 161.150], ["M9", 142.213, 163.150], ["M9", 142.213, 165.150], ["M9", 142.213, 167.150], ["M9", 142.213, 169.150], ["M9", 142.213, 171.150], ["M9", 142.213, 173.150], ["M9", 142.213, 175.150], ["M9", 184.213, 11.150], ["M9", 184.213, 13.150], ["M9", 184.213, 15.150], ["M9", 184.213, 17.150], ["M9", 184.213, 19.150], ["M9", 184.213, 21.150], ["M9", 184.213, 23.150], ["M9", 184.213, 25.150], ["M9", 184.213, 61.150], ["M9", 184.213, 63.150], ["M9", 184.213, 65.150], ["M9", 184.213, 67.150], ["M9", 184.213, 69.150], ["M9", 184.213, 71.150], ["M9", 184.213, 73.150], ["M9", 184.213, 75.150], ["M9", 184.213, 111.150], ["M9", 184.213, 113.150], ["M9", 184.213, 115.150], ["M9", 184.213, 117.150], ["M9", 184.213, 119.150], ["M9", 184.213, 121.150], ["M9", 184.213, 123.150], ["M9", 184.213, 125.150], ["M9", 184.213, 161.150], ["M9", 184.213, 163.150], ["M9", 184.213, 165.150], ["M9", 184.213, 167.150], ["M9", 184.213, 169.150], ["M9", 184.213, 171.150], ["M9", 184.213, 173.150], ["M9", 184.213, 175.150], ["M9", 192.213, 11.150], ["M9", 192.213, 13.150], ["M9", 192.213, 15.150], ["M9", 192.213, 17.150], ["M9", 192.213, 19.150], ["M9", 192.213, 21.150], ["M9", 192.213, 23.150], ["M9", 192.213, 25.150], ["M9", 192.213, 61.150], ["M9", 192.213, 63.150], ["M9", 192.213, 65.150], ["M9", 192.213, 67.150], ["M9", 192.213, 69.150], ["M9", 192.213, 71.150], ["M9", 192.213, 73.150], ["M9", 192.213, 75.150], ["M9", 192.213, 111.150], ["M9", 192.213, 113.150], ["M9", 192.213, 115.150], ["M9", 192.213, 117.150], ["M9", 192.213, 119.150], ["M9", 192.213, 121.150], ["M9", 192.213, 123.150], ["M9", 192.213, 125.150], ["M9", 192.213, 161.150], ["M9", 192.213, 163.150], ["M9", 192.213, 165.150], ["M9", 192.213, 167.150], ["M9", 192.213, 169.150], ["M9", 192.213, 171.150], ["M9", 192.213, 173.150], ["M9", 192.213, 175.150], ["M9", 234.213, 11.150], ["M9", 234.213, 13.150], ["M9", 234.213, 15.150], ["M9", 234.213, 17.150], ["M9", 234.213, 19.150], ["M9", 234.213, 21.150], ["M9", 234.213, 23.150], ["M9", 234.213, 25.150], ["M9", 234.213, 61.150], ["M9", 234.213, 63.150], ["M9", 234.213, 65.150], ["M9", 234.213, 67.150], ["M9", 234.213, 69.150], ["M9", 234.213, 71.150], ["M9", 234.213, 73.150], ["M9", 234.213, 75.150], ["M9", 234.213, 111.150], ["M9", 234.213, 113.150], ["M9", 234.213, 115.150], ["M9", 234.213, 117.150], ["M9", 234.213, 119.150], ["M9", 234.213, 121.150], ["M9", 234.213, 123.150], ["M9", 234.213, 125.150], ["M9", 234.213, 161.150], ["M9", 234.213, 163.150], ["M9", 234.213, 165.150], ["M9", 234.213, 167.150], ["M9", 234.213, 169.150], ["M9", 234.213, 171.150], ["M9", 234.213, 173.150], ["M9", 234.213, 175.150], ["M9", 242.213, 11.150], ["M9", 242.213, 13.150], ["M9", 242.213, 15.150], ["M9", 242.213, 17.150], ["M9", 242.213, 19.150], ["M9", 242.213, 21.150], ["M9", 242.213, 23.150], ["M9", 242.213, 25.150], ["M9", 242.213, 61.150], ["M9", 242.213, 63.150], ["M9", 242.213, 65.150], ["M9", 242.213, 67.150], ["M9", 242.213, 69.150], ["M9", 242.213, 71.150], ["M9", 242.213, 73.150], ["M9", 242.213, 75.150], ["M9", 242.213, 111.150], ["M9", 242.213, 113.150], ["M9", 242.213, 115.150], ["M9", 242.213, 117.150], ["M9", 242.213, 119.150], ["M9", 242.213, 121.150], ["M9", 242.213, 123.150], ["M9", 242.213, 125.150], ["M9", 242.213, 161.150], ["M9", 242.213, 163.150], ["M9", 242.213, 165.150], ["M9", 242.213, 167.150], ["M9", 242.213, 169.150], ["M9", 242.213, 171.150], ["M9", 242.213, 173.150], ["M9", 242.213, 175.150]]
sources.VSS = [["M9", 9.213, 11.150], ["M9", 9.213, 13.150], ["M9", 9.213, 15.150], ["M9", 9.213, 17.150], ["M9", 9.213, 19.150], ["M9", 9.213, 21.150], ["M9", 9.213, 23.150], ["M9", 9.213, 25.150], ["M9", 9.213, 61.150], ["M9", 9.213, 63.150], ["M9", 9.213, 65.150], ["M9", 9.213, 67.150], ["M9", 9.213, 69.150], ["M9", 9.213, 71.150], ["M9", 9.213, 73.150], ["M9", 9.213, 75.150], ["M9", 9.213, 111.150], ["M9", 9.213, 113.150], ["M9", 9.213, 115.150], ["M9", 9.213, 117.150], ["M9", 9.213, 119.150], ["M9", 9.213, 121.150], ["M9", 9.213, 123.150], ["M9", 9.213, 125.150], ["M9", 9.213, 161.150], ["M9", 9.213, 163.150], ["M9", 9.213, 165.150], ["M9", 9.213, 167.150], ["M9", 9.213, 169.150], ["M9", 9.213, 171.150], ["M9", 9.213, 173.150], ["M9", 9.213, 175.150], ["M9", 17.213, 11.150], ["M9", 17.213, 13.150], ["M9", 17.213, 15.150], ["M9", 17.213, 17.150], ["M9", 17.213, 19.150], ["M9", 17.213, 21.150], ["M9", 17.213, 23.150], ["M9", 17.213, 25.150], ["M9", 17.213, 61.150], ["M9", 17.213, 63.150], ["M9", 17.213, 65.150], ["M9", 17.213, 67.150], ["M9", 17.213, 69.150], ["M9", 17.213, 71.150], ["M9", 17.213, 73.150], ["M9", 17.213, 75.150], ["M9", 17.213, 111.150], ["M9", 17.213, 113.150], ["M9", 17.213, 115.150], ["M9", 17.213, 117.150], ["M9", 17.213, 119.150], ["M9", 17.213, 121.150], ["M9", 17.213, 123.150], ["M9", 17.213, 125.150], ["M9", 17.213, 161.150], ["M9", 17.213, 163.150], ["M9", 17.213, 165.150], ["M9", 17.213, 167.150], ["M9", 17.213, 169.150], ["M9", 17.213, 171.150], ["M9", 17.213, 173.150], ["M9", 17.213, 175.150], ["M9", 59.213, 11.150], ["M9", 59.213, 13.150], ["M9", 59.213, 15.150], ["M9", 59.213, 17.150], ["M9", 59.213, 19.150], ["M9", 59.213, 21.150], ["M9", 59.213, 23.150], ["M9", 59.213, 25.150], ["M9", 59.213, 61.150], ["M9", 59.213, 63.150], ["M9", 59.213, 65.150], ["M9", 59.213, 67.150], ["M9", 59.213, 69.150], ["M9", 59.213, 71.150], ["M9", 59.213, 73.150], ["M9", 59.213, 75.150], ["M9", 59.213, 111.150], ["M9", 59.213, 113.150], ["M9", 59.213, 115.150], ["M9", 59.213, 117.150], ["M9", 59.213, 119.150], ["M9", 59.213, 121.150], ["M9", 59.213, 123.150], ["M9", 59.213, 125.150], ["M9", 59.213, 161.150], ["M9", 59.213, 163.150], ["M9", 59.213, 165.150], ["M9", 59.213, 167.150], ["M9", 59.213, 169.150], ["M9", 59.213, 171.150], ["M9", 59.213, 173.150], ["M9", 59.213, 175.150], ["M9", 67.213, 11.150], ["M9", 67.213, 13.150], ["M9", 67.213, 15.150], ["M9", 67.213, 17.150], ["M9", 67.213, 19.150], ["M9", 67.213, 21.150], ["M9", 67.213, 23.150], ["M9", 67.213, 25.150], ["M9", 67.213, 61.150], ["M9", 67.213, 63.150], ["M9", 67.213, 65.150], ["M9", 67.213, 67.150], ["M9", 67.213, 69.150], ["M9", 67.213, 71.150], ["M9", 67.213, 73.150], ["M9", 67.213, 75.150], ["M9", 67.213, 111.150], ["M9", 67.213, 113.150], ["M9", 67.213, 115.150], ["M9", 67.213, 117.150], ["M9", 67.213, 119.150], ["M9", 67.213, 121.150], ["M9", 67.213, 123.150], ["M9", 67.213, 125.150], ["M9", 67.213, 161.150], ["M9", 67.213, 163.150], ["M9", 67.213, 165.150], ["M9", 67.213, 167.150], ["M9", 67.213, 169.150], ["M9", 67.213, 171.150], ["M9", 67.213, 173.150], ["M9", 67.213, 175.150], ["M9", 109.213, 11.150], ["M9", 109.213, 13.150], ["M9", 109.213, 15.150], ["M9", 109.213, 17.150], ["M9", 109.213, 19.150], ["M9", 109.213, 21.150], ["M9", 109.213, 23.150], ["M9", 109.213, 25.150], ["M9", 109.213, 61.150], ["M9", 109.213, 63.150], ["M9", 109.213, 65.150], ["M9", 109.213, 67.150], ["M9", 109.213, 69.150], ["M9", 109.213, 71.150], ["M9", 109.213, 73.150], ["M9", 109.213, 75.150], ["M9", 109.213, 111.150], ["M9", 109.213, 113.150], ["M9", 109.213, 115.150], ["M9", 109.213, 117.150], ["M9", 109.213, 119.150], ["M9", 109.213, 121.150], ["M9", 109.213, 123.150], ["M9", 109.213, 125.150], ["M9", 109.213, 161.150], ["M9", 109.213, 163.150], ["M9", 109.213, 165.150], ["M9", 109.213, 167.150], ["M9", 109.213, 169.150], ["M9", 109.213, 171.150], ["M9", 109.213, 173.150], ["M9", 109.213, 175.150], ["M9", 117.213, 11.150], ["M9", 117.213, 13.150], ["M9", 117.213, 15.150], ["M9", 117.213, 17.150], ["M9", 117.213, 19.150], ["M9", 117.213, 21.150], ["M9", 117.213, 23.150], ["M9", 117.213, 25.150], ["M9", 117.213, 61.150], ["M9", 117.213, 63.150], ["M9", 117.213, 65.150], ["M9", 117.213, 67.150], ["M9", 117.213, 69.150], ["M9", 117.213, 71.150], ["M9", 117.213, 73.150], ["M9", 117.213, 75.150], ["M9", 117.213, 111.150], ["M9", 117.213, 113.150], ["M9", 117.213, 115.150], ["M9", 117.213, 117.150], ["M9", 117.213, 119.150], ["M9", 117.213, 121.150], ["M9", 117.213, 123.150], ["M9", 117.213, 125.150], ["M9", 117.213, 161.150], ["M9", 117.213, 163.150], ["M9", 117.213, 165.150], ["M9", 117.213, 167.150], ["M9", 117.213, 169.150], ["M9", 117.213, 171.150], ["M9", 117.213, 173.150], ["M9", 117.213, 175.150], ["M9", 159.213, 11.150], ["M9", 159.213, 13.150], ["M9", 159.213, 15.150], ["M9", 159.213, 17.150], ["M9", 159.213, 19.150], ["M9", 159.213, 21.150], ["M9", 159.213, 23.150], ["M9", 159.213, 25.150], ["M9", 159.213, 61.150], ["M9", 159.213, 63.150], ["M9", 159.213, 65.150], ["M9", 159.213, 67.150], ["M9", 159.213, 69.150], ["M9", 159.213, 71.150], ["M9", 159.213, 73.150], ["M9", 159.213, 75.150], ["M9", 159.213, 111.150], ["M9", 159.213, 113.150], ["M9", 159.213, 115.150], ["M9", 159.213, 117.150], ["M9", 159.213, 119.150], ["M9", 159.213, 121.150], ["M9", 159.213, 123.150], ["M9", 159.213, 125.150], ["M9", 159.213, 161.150], ["M9", 159.213, 163.150], ["M9", 159.213, 165.150], ["M9", 159.213, 167.150], ["M9", 159.213, 169.150], ["M9", 159.213, 171.150], ["M9", 159.213, 173.150], ["M9", 159.213, 175.150], ["M9", 167.213, 11.150], ["M9", 167.213, 13.150], ["M9", 167.213, 15.150], ["M9", 167.213, 17.150], ["M9", 167.213, 19.150], ["M9", 167.213, 21.150], ["M9", 167.213, 23.150], ["M9", 167.213, 25.150], ["M9", 167.213, 61.150], ["M9", 167.213, 63.150], ["M9", 167.213, 65.150], ["M9", 167.213, 67.150], ["M9", 167.213, 69.150], ["M9", 167.213, 71.150], ["M9", 167.213, 73.150], ["M9", 167.213, 75.150], ["M9", 167.213, 111.150], ["M9", 167.213, 113.150], ["M9", 167.213, 115.150], ["M9", 167.213, 117.150], ["M9", 167.213, 119.150], ["M9", 167.213, 121.150], ["M9", 167.213, 123.150], ["M9", 167.213, 125.150], ["M9", 167.213, 161.150], ["M9", 167.213, 163.150], ["M9", 167.213, 165.150], ["M9", 167.213, 167.150], ["M9", 167.213, 169.150], ["M9", 167.213, 171.150], ["M9", 167.213, 173.150], ["M9", 167.213, 175.150], ["M9", 209.213, 11.150], ["M9", 209.213, 13.150], ["M9", 209.213, 15.150], ["M9", 209.213, 17.150], ["M9", 209.213, 19.150], ["M9", 209.213, 21.150], ["M9", 209.213, 23.150], ["M9", 209.213, 25.150], ["M9", 209.213, 61.150], ["M9", 209.213, 63.150], ["M9", 209.213, 65.150], ["M9", 209.213, 67.150], ["M9", 209.213, 69.150], ["M9", 209.213, 71.150], ["M9", 209.213, 73.150], ["M9", 209.213, 75.150], ["M9", 209.213, 111.150], ["M9", 209.213, 113.150], ["M9", 209.213, 115.150], ["M9", 209.213, 117.150], ["M9", 209.213, 119.150], ["M9", 209.213, 121.150], ["M9", 209.213, 123.150], ["M9", 209.213, 125.150], ["M9", 209.213, 161.150], ["M9", 209.213, 163.150], ["M9", 209.213, 165.150], ["M9", 209.213, 167.150], ["M9", 209.213, 169.150], ["M9", 209.213, 171.150], ["M9", 209.213, 173.150], ["M9", 209.213, 175.150], ["M9", 217.213, 11.150], ["M9", 217.213, 13.150], ["M9", 217.213, 15.150], ["M9", 217.213, 17.150], ["M9", 217.213, 19.150], ["M9", 217.213, 21.150], ["M9", 217.213, 23.150], ["M9", 217.213, 25.150], ["M9", 217.213, 61.150], ["M9", 217.213, 63.150], ["M9", 217.213, 65.150], ["M9", 217.213, 67.150], ["M9", 217.213, 69.150], ["M9", 217.213, 71.150], ["M9", 217.213, 73.150], ["M9", 217.213, 75.150], ["M9", 217.213, 111.150], ["M9", 217.213, 113.150], ["M9", 217.213, 115.150], ["M9", 217.213, 117.150], ["M9", 217.213, 119.150], ["M9", 217.213, 121.150], ["M9", 217.213, 123.150], ["M9", 217.213, 125.150], ["M9", 217.213, 161.150], ["M9", 217.213, 163.150], ["M9", 217.213, 165.150], ["M9", 217.213, 167.150], ["M9", 217.213, 169.150], ["M9", 217.213, 171.150], ["M9", 217.213, 173.150], ["M9", 217.213, 175.150], ["M9", 259.213, 11.150], ["M9", 259.213, 13.150], ["M9", 259.213, 15.150], ["M9", 259.213, 17.150], ["M9", 259.213, 19.150], ["M9", 259.213, 21.150], ["M9", 259.213, 23.150], ["M9", 259.213, 25.150], ["M9", 259.213, 61.150], ["M9", 259.213, 63.150], ["M9", 259.213, 65.150], ["M9", 259.213, 67.150], ["M9", 259.213, 69.150], ["M9", 259.213, 71.150], ["M9", 259.213, 73.150], ["M9", 259.213, 75.150], ["M9", 259.213, 111.150], ["M9", 259.213, 113.150], ["M9", 259.213, 115.150], ["M9", 259.213, 117.150], ["M9", 259.213, 119.150], ["M9", 259.213, 121.150], ["M9", 259.213, 123.150], ["M9", 259.213, 125.150], ["M9", 259.213, 161.150], ["M9", 259.213, 163.150], ["M9", 259.213, 165.150], ["M9", 259.213, 167.150], ["M9", 259.213, 169.150], ["M9", 259.213, 171.150], ["M9", 259.213, 173.150], ["M9", 259.213, 175.150], ["M9", 267.213, 11.150], ["M9", 267.213, 13.150], ["M9", 267.213, 15.150], ["M9", 267.213, 17.150], ["M9", 267.213, 19.150], ["M9", 267.213, 21.150], ["M9", 267.213, 23.150], ["M9", 267.213, 25.150], ["M9", 267.213, 61.150], ["M9", 267.213, 63.150], ["M9", 267.213, 65.150], ["M9", 267.213, 67.150], ["M9", 267.213, 69.150], ["M9", 267.213, 71.150], ["M9", 267.213, 73.150], ["M9", 267.213, 75.150], ["M9", 267.213, 111.150], ["M9", 267.213, 113.150], ["M9", 267.213, 115.150], ["M9", 267.213, 117.150], ["M9", 267.213, 119.150], ["M9", 267.213, 121.150], ["M9", 267.213, 123.150], ["M9", 267.213, 125.150], ["M9", 267.213, 161.150], ["M9", 267.213, 163.150], ["M9", 267.213, 165.150], ["M9", 267.213, 167.150], ["M9", 267.213, 169.150], ["M9", 267.213, 171.150], ["M9", 267.213, 173.150], ["M9", 267.213, 175.150]]
