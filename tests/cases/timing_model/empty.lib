/* Written here for the timing model test: a cell without check arcs. */
library (case) {
  cell ("case") {
  }
}
