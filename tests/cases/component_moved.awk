# First logic cell of a DEF moved by one site (0.48 um) in x, which the digest check must reject
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }

inside && !moved && $3 !~ /^sg13g2_(fill|decap|antenna|tie)/ && match($0, /PLACED \( [0-9]+ /) {
    x = substr($0, RSTART + 9, RLENGTH - 10)
    $0 = substr($0, 1, RSTART + 8) (x + 480) " " substr($0, RSTART + RLENGTH)
    print "moved " $2 " from x " x " to " (x + 480) > "/dev/stderr"
    moved = 1
}

{ print }

END { if (!moved) exit 1 }
