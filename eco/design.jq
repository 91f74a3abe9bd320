.files |= map($copy + "/" + .)
| .bench.files |= map($copy + "/" + .)
| .model = $copy + "/" + .model
