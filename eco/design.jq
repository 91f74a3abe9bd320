.files |= map($copy + "/" + .)
| .bench.files |= map($copy + "/" + .)
| .bench.data += [$copy + "/tests/cases"]
| .bench.plusargs |= map(if . == $run then . + " " + $more else . end)
| .model = $copy + "/" + .model
