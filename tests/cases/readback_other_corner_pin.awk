# Hand-off constraints with the other corner's reference pins, a bad input for the readback

# Give the other corner's file first and the corner's own file second. Each -reference_pin of a clock
# is replaced by the one that the other file names for that clock.
BEGIN {
    reference = "-clock [a-z_]+ -reference_pin \\[get_pins \\{[^}]*\\}\\]"
}

# note the other corner's pin of each clock
NR == FNR {
    if (match($0, reference)) {
        split(substr($0, RSTART, RLENGTH), words, " ")
        other[words[2]] = substr($0, RSTART, RLENGTH)
    }
    next
}

# swap the pins in the corner's own file
match($0, reference) {
    split(substr($0, RSTART, RLENGTH), words, " ")
    if (!(words[2] in other)) {
        print "readback_other_corner_pin: the other file names no pin for " words[2] > "/dev/stderr"
        exit 1
    }
    $0 = substr($0, 1, RSTART - 1) other[words[2]] substr($0, RSTART + RLENGTH)
}
{
    print
}
