# Deletes every timing group of the pin named by -v pin=NAME, so that the port
# keeps its pin but has no arc to or from a clock.
BEGIN { target = "pin(\"" pin "\")" }

!inside && index($0, target) {
    inside = 1
    depth = 0
}
{
    opened = gsub(/\{/, "{")
    closed = gsub(/\}/, "}")
}
inside && !dropping && $0 ~ /^[ \t]*timing[ \t]*\([ \t]*\)/ {
    dropping = 1
    group = 0
}
dropping {
    group += opened - closed
    depth += opened - closed
    if (group == 0) {
        dropping = 0
        dropped++
    }
    next
}
inside {
    depth += opened - closed
    if (depth == 0) {
        inside = 0
    }
}
{ print }
END {
    if (!dropped) {
        print "liberty_drop_arcs: no timing group of " pin > "/dev/stderr"
        exit 1
    }
}
