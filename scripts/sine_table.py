#!/usr/bin/env python3
import math
import sys

# quarter-wave table of rx_nco: entry j is sin(pi/2 * (j + 0.5) / 256) at full scale 32767
def entry(index):
    return math.floor(32767.0 * math.sin(math.pi / 2.0 * (index + 0.5) / 256.0) + 0.5)


if __name__ == "__main__":
    form = sys.argv[1] if len(sys.argv) > 1 else "list"
    for index in range(256):
        if form == "case":
            print(f"      8'd{index}: quarter = 15'd{entry(index)};")
        else:
            print(index, entry(index))
