# The first gcell of a congestion report used by 40 more tracks than stated
/comment: capacity:[0-9]+ usage:[0-9]+ congestion:[0-9]+/ && !done {
    match($0, /usage:[0-9]+/)
    usage = substr($0, RSTART + 6, RLENGTH - 6) + 40
    sub(/usage:[0-9]+/, "usage:" usage)
    done = 1
}
{ print }
