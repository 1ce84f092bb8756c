# ============================================================================
# ports.tcl
# Which of the top's ports abut a partition pin
# ============================================================================

# A port abuts when its shape touches the pin of the partition that it is
# wired to; the partition's own buffer behind that pin then serves it. A
# port wired to a partition pin by a routed wire does not abut, and gets a
# buffer of its own at the port.
proc port_abuts {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            foreach iterm [$net getITerms] {
                if {![[[$iterm getInst] getMaster] isBlock]} continue
                set pin [$iterm getBBox]
                if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin]
                    && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
                    return 1
                }
            }
        }
    }
    return 0
}
