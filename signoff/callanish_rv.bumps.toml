# Bump feed points, written by scripts/bump_sources.tcl: 50 um bump pitch, 16 um pads
# The bump map is assumed (flip-chip, VDD and VSS alternating) until integration confirms it.
[power]
sources.VDD = [
    # bump 0,0 at (16.584, 18.530)
    ["M9", 16.160, 11.530], ["M9", 16.160, 13.530], ["M9", 16.160, 15.530], ["M9", 16.160, 17.530], ["M9", 16.160, 19.530], ["M9", 16.160, 21.530], ["M9", 16.160, 23.530], ["M9", 16.160, 25.530],
    ["M9", 24.160, 11.530], ["M9", 24.160, 13.530], ["M9", 24.160, 15.530], ["M9", 24.160, 17.530], ["M9", 24.160, 19.530], ["M9", 24.160, 21.530], ["M9", 24.160, 23.530], ["M9", 24.160, 25.530],
    # bump 2,0 at (116.584, 18.530)
    ["M9", 112.160, 11.530], ["M9", 112.160, 13.530], ["M9", 112.160, 15.530], ["M9", 112.160, 17.530], ["M9", 112.160, 19.530], ["M9", 112.160, 21.530], ["M9", 112.160, 23.530], ["M9", 112.160, 25.530],
    ["M9", 120.160, 11.530], ["M9", 120.160, 13.530], ["M9", 120.160, 15.530], ["M9", 120.160, 17.530], ["M9", 120.160, 19.530], ["M9", 120.160, 21.530], ["M9", 120.160, 23.530], ["M9", 120.160, 25.530],
    # bump 1,1 at (66.584, 68.530)
    ["M9", 64.160, 61.530], ["M9", 64.160, 63.530], ["M9", 64.160, 65.530], ["M9", 64.160, 67.530], ["M9", 64.160, 69.530], ["M9", 64.160, 71.530], ["M9", 64.160, 73.530], ["M9", 64.160, 75.530],
    ["M9", 72.160, 61.530], ["M9", 72.160, 63.530], ["M9", 72.160, 65.530], ["M9", 72.160, 67.530], ["M9", 72.160, 69.530], ["M9", 72.160, 71.530], ["M9", 72.160, 73.530], ["M9", 72.160, 75.530],
    # bump 3,1 at (166.584, 68.530)
    ["M9", 160.160, 61.530], ["M9", 160.160, 63.530], ["M9", 160.160, 65.530], ["M9", 160.160, 67.530], ["M9", 160.160, 69.530], ["M9", 160.160, 71.530], ["M9", 160.160, 73.530], ["M9", 160.160, 75.530],
    ["M9", 168.160, 61.530], ["M9", 168.160, 63.530], ["M9", 168.160, 65.530], ["M9", 168.160, 67.530], ["M9", 168.160, 69.530], ["M9", 168.160, 71.530], ["M9", 168.160, 73.530], ["M9", 168.160, 75.530],
    # bump 0,2 at (16.584, 118.530)
    ["M9", 16.160, 111.530], ["M9", 16.160, 113.530], ["M9", 16.160, 115.530], ["M9", 16.160, 117.530], ["M9", 16.160, 119.530], ["M9", 16.160, 121.530], ["M9", 16.160, 123.530], ["M9", 16.160, 125.530],
    ["M9", 24.160, 111.530], ["M9", 24.160, 113.530], ["M9", 24.160, 115.530], ["M9", 24.160, 117.530], ["M9", 24.160, 119.530], ["M9", 24.160, 121.530], ["M9", 24.160, 123.530], ["M9", 24.160, 125.530],
    # bump 2,2 at (116.584, 118.530)
    ["M9", 112.160, 111.530], ["M9", 112.160, 113.530], ["M9", 112.160, 115.530], ["M9", 112.160, 117.530], ["M9", 112.160, 119.530], ["M9", 112.160, 121.530], ["M9", 112.160, 123.530], ["M9", 112.160, 125.530],
    ["M9", 120.160, 111.530], ["M9", 120.160, 113.530], ["M9", 120.160, 115.530], ["M9", 120.160, 117.530], ["M9", 120.160, 119.530], ["M9", 120.160, 121.530], ["M9", 120.160, 123.530], ["M9", 120.160, 125.530],
    # bump 1,3 at (66.584, 168.530)
    ["M9", 64.160, 161.530], ["M9", 64.160, 163.530], ["M9", 64.160, 165.530], ["M9", 64.160, 167.530], ["M9", 64.160, 169.530], ["M9", 64.160, 171.530], ["M9", 64.160, 173.530], ["M9", 64.160, 175.530],
    ["M9", 72.160, 161.530], ["M9", 72.160, 163.530], ["M9", 72.160, 165.530], ["M9", 72.160, 167.530], ["M9", 72.160, 169.530], ["M9", 72.160, 171.530], ["M9", 72.160, 173.530], ["M9", 72.160, 175.530],
    # bump 3,3 at (166.584, 168.530)
    ["M9", 160.160, 161.530], ["M9", 160.160, 163.530], ["M9", 160.160, 165.530], ["M9", 160.160, 167.530], ["M9", 160.160, 169.530], ["M9", 160.160, 171.530], ["M9", 160.160, 173.530], ["M9", 160.160, 175.530],
    ["M9", 168.160, 161.530], ["M9", 168.160, 163.530], ["M9", 168.160, 165.530], ["M9", 168.160, 167.530], ["M9", 168.160, 169.530], ["M9", 168.160, 171.530], ["M9", 168.160, 173.530], ["M9", 168.160, 175.530],
    # bump 0,4 at (16.584, 218.530)
    ["M9", 16.160, 211.530], ["M9", 16.160, 213.530], ["M9", 16.160, 215.530], ["M9", 16.160, 217.530], ["M9", 16.160, 219.530], ["M9", 16.160, 221.530], ["M9", 16.160, 223.530], ["M9", 16.160, 225.530],
    ["M9", 24.160, 211.530], ["M9", 24.160, 213.530], ["M9", 24.160, 215.530], ["M9", 24.160, 217.530], ["M9", 24.160, 219.530], ["M9", 24.160, 221.530], ["M9", 24.160, 223.530], ["M9", 24.160, 225.530],
    # bump 2,4 at (116.584, 218.530)
    ["M9", 112.160, 211.530], ["M9", 112.160, 213.530], ["M9", 112.160, 215.530], ["M9", 112.160, 217.530], ["M9", 112.160, 219.530], ["M9", 112.160, 221.530], ["M9", 112.160, 223.530], ["M9", 112.160, 225.530],
    ["M9", 120.160, 211.530], ["M9", 120.160, 213.530], ["M9", 120.160, 215.530], ["M9", 120.160, 217.530], ["M9", 120.160, 219.530], ["M9", 120.160, 221.530], ["M9", 120.160, 223.530], ["M9", 120.160, 225.530],
]
sources.VSS = [
    # bump 1,0 at (66.584, 18.530)
    ["M9", 60.160, 11.530], ["M9", 60.160, 13.530], ["M9", 60.160, 15.530], ["M9", 60.160, 17.530], ["M9", 60.160, 19.530], ["M9", 60.160, 21.530], ["M9", 60.160, 23.530], ["M9", 60.160, 25.530],
    ["M9", 68.160, 11.530], ["M9", 68.160, 13.530], ["M9", 68.160, 15.530], ["M9", 68.160, 17.530], ["M9", 68.160, 19.530], ["M9", 68.160, 21.530], ["M9", 68.160, 23.530], ["M9", 68.160, 25.530],
    # bump 3,0 at (166.584, 18.530)
    ["M9", 164.160, 11.530], ["M9", 164.160, 13.530], ["M9", 164.160, 15.530], ["M9", 164.160, 17.530], ["M9", 164.160, 19.530], ["M9", 164.160, 21.530], ["M9", 164.160, 23.530], ["M9", 164.160, 25.530],
    ["M9", 172.160, 11.530], ["M9", 172.160, 13.530], ["M9", 172.160, 15.530], ["M9", 172.160, 17.530], ["M9", 172.160, 19.530], ["M9", 172.160, 21.530], ["M9", 172.160, 23.530], ["M9", 172.160, 25.530],
    # bump 0,1 at (16.584, 68.530)
    ["M9", 12.160, 61.530], ["M9", 12.160, 63.530], ["M9", 12.160, 65.530], ["M9", 12.160, 67.530], ["M9", 12.160, 69.530], ["M9", 12.160, 71.530], ["M9", 12.160, 73.530], ["M9", 12.160, 75.530],
    ["M9", 20.160, 61.530], ["M9", 20.160, 63.530], ["M9", 20.160, 65.530], ["M9", 20.160, 67.530], ["M9", 20.160, 69.530], ["M9", 20.160, 71.530], ["M9", 20.160, 73.530], ["M9", 20.160, 75.530],
    # bump 2,1 at (116.584, 68.530)
    ["M9", 116.160, 61.530], ["M9", 116.160, 63.530], ["M9", 116.160, 65.530], ["M9", 116.160, 67.530], ["M9", 116.160, 69.530], ["M9", 116.160, 71.530], ["M9", 116.160, 73.530], ["M9", 116.160, 75.530],
    ["M9", 124.160, 61.530], ["M9", 124.160, 63.530], ["M9", 124.160, 65.530], ["M9", 124.160, 67.530], ["M9", 124.160, 69.530], ["M9", 124.160, 71.530], ["M9", 124.160, 73.530], ["M9", 124.160, 75.530],
    # bump 1,2 at (66.584, 118.530)
    ["M9", 60.160, 111.530], ["M9", 60.160, 113.530], ["M9", 60.160, 115.530], ["M9", 60.160, 117.530], ["M9", 60.160, 119.530], ["M9", 60.160, 121.530], ["M9", 60.160, 123.530], ["M9", 60.160, 125.530],
    ["M9", 68.160, 111.530], ["M9", 68.160, 113.530], ["M9", 68.160, 115.530], ["M9", 68.160, 117.530], ["M9", 68.160, 119.530], ["M9", 68.160, 121.530], ["M9", 68.160, 123.530], ["M9", 68.160, 125.530],
    # bump 3,2 at (166.584, 118.530)
    ["M9", 164.160, 111.530], ["M9", 164.160, 113.530], ["M9", 164.160, 115.530], ["M9", 164.160, 117.530], ["M9", 164.160, 119.530], ["M9", 164.160, 121.530], ["M9", 164.160, 123.530], ["M9", 164.160, 125.530],
    ["M9", 172.160, 111.530], ["M9", 172.160, 113.530], ["M9", 172.160, 115.530], ["M9", 172.160, 117.530], ["M9", 172.160, 119.530], ["M9", 172.160, 121.530], ["M9", 172.160, 123.530], ["M9", 172.160, 125.530],
    # bump 0,3 at (16.584, 168.530)
    ["M9", 12.160, 161.530], ["M9", 12.160, 163.530], ["M9", 12.160, 165.530], ["M9", 12.160, 167.530], ["M9", 12.160, 169.530], ["M9", 12.160, 171.530], ["M9", 12.160, 173.530], ["M9", 12.160, 175.530],
    ["M9", 20.160, 161.530], ["M9", 20.160, 163.530], ["M9", 20.160, 165.530], ["M9", 20.160, 167.530], ["M9", 20.160, 169.530], ["M9", 20.160, 171.530], ["M9", 20.160, 173.530], ["M9", 20.160, 175.530],
    # bump 2,3 at (116.584, 168.530)
    ["M9", 116.160, 161.530], ["M9", 116.160, 163.530], ["M9", 116.160, 165.530], ["M9", 116.160, 167.530], ["M9", 116.160, 169.530], ["M9", 116.160, 171.530], ["M9", 116.160, 173.530], ["M9", 116.160, 175.530],
    ["M9", 124.160, 161.530], ["M9", 124.160, 163.530], ["M9", 124.160, 165.530], ["M9", 124.160, 167.530], ["M9", 124.160, 169.530], ["M9", 124.160, 171.530], ["M9", 124.160, 173.530], ["M9", 124.160, 175.530],
    # bump 1,4 at (66.584, 218.530)
    ["M9", 60.160, 211.530], ["M9", 60.160, 213.530], ["M9", 60.160, 215.530], ["M9", 60.160, 217.530], ["M9", 60.160, 219.530], ["M9", 60.160, 221.530], ["M9", 60.160, 223.530], ["M9", 60.160, 225.530],
    ["M9", 68.160, 211.530], ["M9", 68.160, 213.530], ["M9", 68.160, 215.530], ["M9", 68.160, 217.530], ["M9", 68.160, 219.530], ["M9", 68.160, 221.530], ["M9", 68.160, 223.530], ["M9", 68.160, 225.530],
    # bump 3,4 at (166.584, 218.530)
    ["M9", 164.160, 211.530], ["M9", 164.160, 213.530], ["M9", 164.160, 215.530], ["M9", 164.160, 217.530], ["M9", 164.160, 219.530], ["M9", 164.160, 221.530], ["M9", 164.160, 223.530], ["M9", 164.160, 225.530],
    ["M9", 172.160, 211.530], ["M9", 172.160, 213.530], ["M9", 172.160, 215.530], ["M9", 172.160, 217.530], ["M9", 172.160, 219.530], ["M9", 172.160, 221.530], ["M9", 172.160, 223.530], ["M9", 172.160, 225.530],
]
