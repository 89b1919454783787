# Feed the partition from the first pin shape of each rail alone
1!d
