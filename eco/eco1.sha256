be9e2f254828b176030dee0d64579af5038d09b3bcda1e16284073a3be005d43  build/flow/eco1/zabrze_scd.odb
