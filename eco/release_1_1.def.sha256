c2e94c4e359b91539afd6551d5b7522d0d3a606532eebdb61ad7d3421ebd2f4d  build/flow/results/6_final.def
