{
  "plusargs": []
}
