# The router's pin access messages, read from a captured log

# Returns the pins that the log names without an access point, and the count that the stopping error
# gives (the named ones when the router did not stop). The router names each such pin in DRT-0074 and
# the last in DRT-0073, at most 20 a call, and the error ends with the count of all.
proc router_access_failures {log stopped message} {
    set named {}
    foreach line [split $log \n] {
        if {[regexp {\[(WARNING DRT-0074|ERROR DRT-0073)\] No access point for (\S+) } $line -> code pin]} {
            lappend named $pin
        }
    }
    set count [llength $named]
    if {$stopped && ![regexp {\[ERROR DRT-0073\][^\n]* ([0-9]+) pins have none} $log -> count]} {
        error "router_access_failures: the router stopped on something other than access: $message"
    }
    list $named $count
}
