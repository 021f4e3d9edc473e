# Swap the second and the three-hundredth flop of chain 1 in a chain list, which puts a flop of
# another clock leaf between the flops of one leaf.
# Run as: awk -f scan_chain_leaf_split.awk LIST LIST

BEGIN {
    FS = OFS = "\t"
}

FNR == NR {
    if ($1 == "1" && $2 == "2") first = $3
    if ($1 == "1" && $2 == "300") second = $3
    next
}
$1 == "1" && $2 == "2" { $3 = second }
$1 == "1" && $2 == "300" { $3 = first }
{ print }
