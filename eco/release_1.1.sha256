fb87df6be0dfa5c78d37261e3dd93bf4b650d7bde69626636032d5283026dc42  7_eco.odb
97bc55416b1679af8ed7e60c40a0f890da30b81621c54e63c76a858c6bdacbbb  7_eco.def
bb421e61b80a132b891d9ee2c0d55c33757433b2fdc57f568e37d1ff342a69e8  7_eco.v
