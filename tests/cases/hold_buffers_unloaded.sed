# Cut every hold buffer's output off its loads
/^ [A-Za-z0-9_]* hold[0-9]* (/{
n
s/\.Y(\([^)]*\))/.Y(\1_unloaded)/
}
