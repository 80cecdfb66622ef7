# Fault blocks of a case list, one line each

# Usage: awk -v keys="file edit run" -v tool=NAME -f scripts/fault_blocks.awk LIST
# Each block of lines begins with "fault NAME". Print the name and then each
# key's value, separated by tabs, with "-" for a key that the block leaves
# out, since tabs in a row would merge when read back; a key given twice is
# joined with commas. Lines beginning with # and "why" lines are skipped, and
# an unknown key makes the run fail.
BEGIN {
  count = split(keys, order, " ")
  for (i = 1; i <= count; i++)
    known[order[i]] = 1
}

function flush(line, i) {
  if (name != "") {
    line = name
    for (i = 1; i <= count; i++)
      line = line "\t" ((order[i] in value) ? value[order[i]] : "-")
    print line
  }
  name = ""
  for (i = 1; i <= count; i++)
    delete value[order[i]]
}

/^#/ { next }
/^[[:space:]]*$/ { flush(); next }
{ key = $1; text = $0; sub(/^[a-z]+[[:space:]]+/, "", text) }
key == "fault" { flush(); name = text; next }
key == "why" { next }
key in known {
  if (key in value)
    text = value[key] "," text
  value[key] = text
  next
}
{ print tool ": unknown line in " FILENAME ": " $0 > "/dev/stderr"; bad = 1 }
END { flush(); exit bad }
