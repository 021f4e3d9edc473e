# Drop the second spare flop of cluster 12 from a DEF, with its pins on the tie net

BEGIN {
    dropped = "spare_c12_flop_2"
}

# count one component less
/^COMPONENTS [0-9]+ ;/ {
    print "COMPONENTS " $2 - 1 " ;"
    next
}

# leave out the flop and its connections
$1 == "-" && $2 == dropped {
    next
}

{
    gsub("\\( " dropped " [A-Z]+ \\) ?", "")
    print
}
