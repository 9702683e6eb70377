#!/usr/bin/env python3
"""Write the supply feed points of the IR-drop analysis as TOML.

The specification assumes that the package lands each rail on bump sites
every 50 um in each direction. A bump pad is 16 um across, and its via array
lands on the top-metal (M9) strap of its rail beneath it, so each bump feeds
the strap along 16 um, not at one point. Each bump is given as points every
2 um along that stretch of strap.

The strap positions follow the power-grid script: each rail's M9 straps lie
every 12.5 um, so a rail's bumps sit on every fourth of its straps. The VSS
straps lie one strap width and one spacing west of the VDD ones, and a
VSS bump column stands one strap pitch less that gap east of a VDD one.

Usage: bump_sources.py > build/bump_sources.toml; the output is pasted into
the [power] table of the sign-off configuration, which says so.
"""

CORE_X0 = 1.08          # core origin, um (the flow's CORE_MARGIN)
STRAP_OFFSET = 5.0      # first M9 strap from the core origin, um
STRAP_PITCH = 12.5
STRAP_WIDTH = 2.0
STRAP_SPACING = 1.6
CORE_WIDTH = 340.2
CORE_HEIGHT = 195.48
BUMP_PITCH = 50.0
PAD = 16.0
STEP = 2.0


def rail_points(first_x, first_y):
    points = []
    x = first_x
    while x < CORE_X0 + CORE_WIDTH:
        y = first_y
        while y < CORE_X0 + CORE_HEIGHT:
            steps = int(PAD / STEP)
            for index in range(steps + 1):
                points.append(("M9", round(x, 3), round(y - PAD / 2 + index * STEP, 3)))
            y += BUMP_PITCH
        x += BUMP_PITCH
    return points


def main():
    # Strap centres as the grid script lays them (VSS first, then VDD)
    vss_x = CORE_X0 + STRAP_OFFSET
    vdd_x = vss_x + STRAP_WIDTH + STRAP_SPACING
    vdd = rail_points(vdd_x, 25.0)
    vss = rail_points(vss_x + 2 * STRAP_PITCH, 25.0)
    print("# Written by scripts/bump_sources.py")
    for name, points in (("VDD", vdd), ("VSS", vss)):
        text = ", ".join('["%s", %.3f, %.3f]' % point for point in points)
        print("sources.%s = [%s]" % (name, text))


if __name__ == "__main__":
    main()
