# Sums "scan: chain N has M flops" over stitch logs, each log's lines taken
# weight times, and prints the sums as plusargs

/^scan: chain [0-9]+ has [0-9]+ flops$/ {
  flops[$3] += weight * $5
  if ($3 + 1 > chains)
    chains = $3 + 1
}

END {
  if (chains == 0) {
    print "chain lengths: no stitch report in the logs" > "/dev/stderr"
    exit 1
  }
  for (chain = 0; chain < chains; chain++)
    printf "+chain_length%d=%d ", chain, flops[chain]
}
