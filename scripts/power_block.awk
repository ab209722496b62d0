# Block power from the top's estimate and one per lane

# Read each group's figure
/^(total|clock network|registers|combinational|macros) / {
    group = $0
    sub(/ +[0-9.]+ mW.*$/, "", group)
    value = $0
    sub(/^[a-z ]+ +/, "", value)
    sub(/ mW.*$/, "", value)
    power[FILENAME, group] = value
    sum[group] += value
}

# Print the parts and their sum
END {
    split("total|clock network|registers|combinational|macros", groups, "|")
    printf "Power estimate of the block, the top's own cells and each lane on its own activity (an estimate)\n\n"
    printf "%-48s %9s %9s %9s %9s %9s\n", "part", "total", "clock", "registers", "comb", "macros"
    for (i = 1; i < ARGC; i++) {
        part = ARGV[i]
        sub(/^.*\//, "", part)
        sub(/\.txt$/, "", part)
        printf "%-48s", part
        for (g = 1; g <= 5; g++) {
            if (!((ARGV[i], groups[g]) in power)) {
                print "\nFAIL power estimate block: no " groups[g] " figure in " ARGV[i] > "/dev/stderr"
                exit 1
            }
            printf " %9.3f", power[ARGV[i], groups[g]]
        }
        printf "\n"
    }
    printf "%-48s", "block (mW)"
    for (g = 1; g <= 5; g++) {
        printf " %9.3f", sum[groups[g]]
    }
    printf "\n"
}
