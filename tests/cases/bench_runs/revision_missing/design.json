{
  "bench": {
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=bist",
      "+test=core_reset +sram_fault=01f,b,wsa1,3a,25:3e0,a,sa0,5c,12",
      "+test=reg_reset",
      "+test=tags",
      "+test=lag",
      "+test=timeout",
      "+test=regs",
      "+test=grid",
      "+test=short",
      "+test=bist_full +sram_fault=01f,a,sa1,c5,7:3e0,b,wsa0,e2,18"
    ]
  }
}
