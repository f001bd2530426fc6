{
  "plusargs": [
    "+test=load_count",
    "+test=load_wrap"
  ]
}
